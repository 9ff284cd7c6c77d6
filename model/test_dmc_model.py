# Reference model checks

import pytest

import dmc_model as m


# SEC-DED

def test_encode_single_data_bit():
    # d0 sits at position 3, so c0 and c1 are set and the overall parity is odd
    assert m.secded_encode(0x00000001) == 0x43


def test_encode_zero():
    assert m.beat_encode(0) == 0


def test_poison_decodes_uncorrectable():
    beat = m.beat_encode(0x00000001, poison=True)
    assert beat >> 32 == 0x40
    assert m.beat_decode(beat) == (0x00000001, m.UNCORRECTABLE, 3)


@pytest.mark.parametrize("bit", range(39))
def test_single_error_corrected(bit):
    word = 0xDEADBEEF
    data, status, _ = m.beat_decode(m.beat_encode(word) ^ (1 << bit))
    assert (data, status) == (word, m.CORRECTED)


def test_double_error_detected():
    beat = m.beat_encode(0xDEADBEEF) ^ 0b101
    assert m.beat_decode(beat)[1] == m.UNCORRECTABLE


def test_line_poison_every_beat():
    data, status = m.line_decode(m.line_encode(0x1234, poison=True))
    assert status == m.UNCORRECTABLE


# Interleave

def test_interleave_without_hash():
    fields = m.interleave(0x0000E01C)
    assert (fields["sub"], fields["bg"], fields["bank"], fields["line"], fields["row"]) == (0, 7, 0, 0, 7)


def test_interleave_with_hash():
    assert m.interleave(0x0000E01C, bg_hash=True)["bg"] == 0


def test_interleave_top_address():
    fields = m.interleave(0x1FFFFFFF)
    assert fields["row"] == 0xFFFF
    assert fields["bank_index"] == 31


# Tables

def test_remap_set_and_entry():
    assert m.remap_set(5, 0x1234) == 0x23
    entry = m.remap_entry(5, 0x1234, 3, moved=False)
    assert entry == 0x8A246806
    assert m.remap_fields(entry) == {"valid": True, "moved": False, "bank": 5, "row": 0x1234, "spare_index": 3}


def test_repair_set_and_entry():
    assert m.repair_set(5, 0x1234) == 0x39
    assert m.repair_fields(m.repair_entry(5, 0x1234))["row"] == 0x1234


def test_spare_row():
    assert m.spare_row(3) == 0xFF03


# Copy window

def test_window_rules():
    window = m.CopyWindow(bank=5, row=0x1234, spare_index=3, copied=20, issued=64)
    assert window.route(m.KIND_HOST, False, 19, False) == (0xFF03, False)
    assert window.route(m.KIND_HOST, True, 21, True) == (0xFF03, True)
    assert window.route(m.KIND_HOST, False, 21, True) == (0x1234, False)
    assert window.route(m.KIND_HOST, True, 21, False) == (0x1234, False)
    assert window.route(m.KIND_COPY_WRITE, True, 21, False) == (0xFF03, False)


def fresh_partition():
    partition = m.Partition()
    partition.rebuild_done()
    return partition


def host(partition, write, line, data=0, tag=0):
    partition.accept(m.Request(m.KIND_HOST, write, 5, 0x1234, line, data, tag=tag))


def read_line(partition, line):
    host(partition, False, line, tag=0x55)
    return [r for r in partition.run() if r["tag"] == 0x55][0]


def test_write_between_copy_read_and_copy_write():
    partition = fresh_partition()
    host(partition, True, 1, data=0xA)
    partition.run()

    # Write line 1 again after its copy read entered, before the copy write
    def between(line):
        if line == 1:
            host(partition, True, 1, data=0xB)

    m.spare_job(partition, 5, 0x1234, 3, lines=4, between=between)
    assert partition.memory[(5, 0xFF03, 1)] == (0xB, False)
    assert read_line(partition, 1)["data"] == 0xB


def test_older_write_goes_to_old_row():
    partition = fresh_partition()
    partition.remap_write(0, m.remap_set(5, 0x1234), m.remap_entry(5, 0x1234, 3, moved=False))
    partition.window_open(5, 0x1234, 3)
    host(partition, True, 0, data=0xC)
    partition.accept(m.Request(m.KIND_COPY_READ, False, 5, 0x1234, 0))
    responses = partition.run()
    assert responses[1]["data"] == 0xC


def test_poisoned_line_stays_poisoned():
    partition = fresh_partition()
    partition.memory[(5, 0x1234, 2)] = (0x77, True)
    m.spare_job(partition, 5, 0x1234, 3, lines=4)
    assert read_line(partition, 2)["poison"]


def test_repair_returns_saved_data():
    partition = fresh_partition()
    host(partition, True, 3, data=0x99)
    partition.run()
    m.repair_job(partition, 5, 0x1234, lines=4)
    assert read_line(partition, 3)["data"] == 0x99


def test_block_holds_host_write():
    partition = fresh_partition()
    partition.block_set(5, 0x1234)
    host(partition, True, 0, data=0x1)
    assert partition.run() == []
    partition.block_clear()
    assert len(partition.run()) == 1


def test_write_queued_before_block_lands_after_repair():
    partition = fresh_partition()
    partition.block_set(5, 0x1234)
    host(partition, True, 2, data=0x5)
    m.repair_job(partition, 5, 0x1234, lines=4)
    partition.run()
    assert read_line(partition, 2)["data"] == 0x5


def test_no_requests_before_rebuild():
    partition = fresh_partition()
    partition.warm_reset()
    with pytest.raises(RuntimeError):
        host(partition, False, 0)


# Egress room behind the response bus stages

def test_egress_never_overflows():
    states, most = m.explore_egress()
    assert most == m.EGRESS_DEPTH
    assert states > 100


def test_egress_overflows_without_counting_stages():
    with pytest.raises(OverflowError):
        m.explore_egress(count_stages=False)


def test_egress_full_rate():
    assert m.egress_read_rate() >= 998


def test_egress_room_needs_three_entries():
    assert m.egress_read_rate(depth=2) < 998
