Whole sign-off runs
===================

Each level was run whole by the sign-off command, in the functional and shift modes at SS, TT and
FF, on the layouts of `top-route`_: first ``dmc_subchannel`` (``signoff run
signoff/dmc_subchannel.toml -j 4``), then ``okehampton_dmc`` (``signoff run
signoff/okehampton_dmc.toml -j 3 --record``). The partition's record row comes from a second run
with ``--record --only lock,design,bench,size,placement,routing,slack,clocks`` on the same layout.
Both runs end SIGNOFF FAIL, and every failing item stands in ``signoff/pending``.

Partition
---------

The partition's structure check first failed on its three scan lockup latches and twelve unread
inputs (the spare bit of each read beat, three copies of the read valid bit and ``test_mode``),
which are now listed with their reasons; ``--only structure`` then passed. The slack row of the
earlier state was removed, because the read data margin of `top-route`_ left no miss under it.

==============  ======  ==================================================================
Check           Result  Figure or line
==============  ======  ==================================================================
slack           pass    setup +1.1 ps (SS), hold +1.9 ps (shift, FF)
clocks          pass    latency 291.8 ps, skew 22.9 ps
electrical      open    slew 344 ps against 320 ps on 10 pins of one net
ir              fail    1.62% on VSS, 11.4 mV at ``u_core.u_table_lookup.g_way[1].u_repair.u_ram``
gatesim         fail    0 of 24: assertions fire in the first cycle from random states
mutants         open    18 of 30 and 11 of 20 in this run (22 and 13 after `mutant-sharpening`_)
coverage        pass    98.4% of lines, 94.2% of branches
drc, lvs        pass    0 violations; 33,632 markers in 13 rules that stock blocks break too
equiv, rtl      pass    final netlist against synthesis and against the RTL
power           pass    70.4 mW in the workload run
==============  ======  ==================================================================

Lines from the report::

    FAIL  ir           0 of 2 items passed, 2299 s
            fail drop/VDD: 1.6159 % (at most 1.5), 11.3 mV at u_core.u_table_lookup.g_way[1].u_repair.u_ram (100.995, 177.168)
    FAIL  gatesim      0 of 24 items passed, 2638 s
            fail synth/test=workload: fails from seed1, seed3, ones: %Error: okh_clocking.sv:147: Assertion failed in
            okehampton_dmc_tb.dut.u_clocking: ck_quarter pulses closer than four ck_core cycles

The partition was run whole again on the same layout (``signoff run signoff/dmc_subchannel.toml
-j 3 --record``, 72 minutes), with the testbench that holds the design's assertions off until the
power-up resets have acted. It ends SIGNOFF OPEN: 24 checks pass, gatesim among them (24 of 24),
and mutants (21 of 30, 13 of 20), ir (1.62%) and electrical (slew 344 ps on 10 pins) stay open::

    PASS  gatesim      24 of 24 items passed, 2973 s
    OPEN  mutants      0 of 2 items passed, 4293 s
            fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN dmc_subchannel (not signed off): 24 passed; open: mutants, ir, electrical

Top
---

The top's structure check failed on the constant AXI4-Lite responses and the unread byte address
bits, and its crossings check on the reset and scan inputs, which are asynchronous at the top.
Both pass with the entries now in ``signoff/okehampton_dmc.toml`` (``--only structure,crossings``).

The first whole run of the top did not finish. It was run whole again (``signoff run
signoff/okehampton_dmc.toml -j 4 --record``, 153 minutes) on the top rebuilt from the sources of
commit ``c65934d``, whose lane pins stand 0.2 um inside their partitions. Its figures are below.
The top that later commits lay out is recorded in `top-clock-balance`_ and at the end of this
record.

==============  ======  ==================================================================
Check           Result  Figure or line
==============  ======  ==================================================================
slack           open    setup -316.6 ps (SS, 6,999 endpoints), hold -17.3 ps (FF), shift
                        hold -126.9 ps on ``rst_quarter_n``
electrical      open    slew up to 689 ps on 145 pins at SS; four ports without a buffer
ir              open    3.64% on VDD, 25.5 mV at ``u_sparing.u_progress.u_ram``
gatesim         open    0 of 24: assertions fire in the first cycle from random states
mutants         open    22 of 30 (73%) and 13 of 20 in control logic (65%)
drc             pass    459 of the die's 2,294 windows; 290,483 markers in 16 rules that
                        stock blocks break too
sdc, clocks,    error   the timing audit of functional mode had not finished after 60
constrained,            minutes, so these four checks have no verdict
exceptions
levels          fail    no whole run of the partition under ``build/signoff`` had judged
                        its GDS, because a later partial run of the partition had replaced it
structure,      pass
crossings,
equiv, rtl,
coverage,
bench, lvs,
routing,
placement,
grid, macros,
power, size,
goals
==============  ======  ==================================================================

Lines from the report::

    OPEN  slack        30 of 36 items passed, 1351 s
            fail setup/func/SS: -0.31662 ns (at least 0), u_sub3/rsp_data[267] to u_sparing.u_buffer_high.u_ram/wd_in[11]; 6999 of 39978 endpoints miss, by 430.6 ns in all
            fail hold/func/FF: -0.017323 ns (at least 0), u_request_fifo1.head_q[536]$_DFFE_PP_/QN to u_sub1/req_bank[1]; 92 of 40003 endpoints miss, by 0.3087 ns in all
            fail hold/shift/SS: -0.12691 ns (at least 0), rst_quarter_n to u_clocking.u_quarter_reset.stage1_q$_DFF_P_/D; 1 of 40018 endpoints miss, by 0.1269 ns in all
    OPEN  ir           0 of 2 items passed, 2269 s
            fail drop/VDD: 3.6394 % (at most 1.5), 25.5 mV at u_sparing.u_progress.u_ram (42.765, 295.536)
    ERROR sdc          0 of 1 items passed, 5205 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    PASS  drc          3 of 3 items passed, 9195 s
            note: 290483 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL okehampton_dmc (not signed off): 19 passed; failed: clocks, sdc, constrained, exceptions, levels; open: mutants, gatesim, ir, slack, electrical

The levels check failed because the partition's record run, with ``--only``, wrote into the
partition's default output folder and replaced the whole run's report there. The shift-mode audit
took 57 minutes and the functional one longer, so the top's configuration now sets ``patience = 6``.

Top after the clock balance
---------------------------

The top of `top-clock-balance`_ (run 10, sources of commit ``cdb9954``) was run by every check but
DRC (``signoff run signoff/okehampton_dmc.toml -j 5 --record --only ...``, 101 minutes), after the
partition's second whole run above. The top's record row in ``runs/signoff.csv`` comes from this
run. With ``patience = 6`` the timing audit finished in about 90 minutes a mode.

==============  ======  ==================================================================
Check           Result  Figure or line
==============  ======  ==================================================================
slack           open    setup -106.0 ps (SS, 3,134 endpoints, 117.7 ns), hold -5.8 ps (FF,
                        35 endpoints), shift hold -5.8 ps (FF); TT setup met
electrical      open    slew up to 348 ps on 124 pins at SS, most of them scan enable pins;
                        one port (``host_req1_valid``) without a buffer
ir              open    3.85% on VDD, 27 mV at ``u_sparing.u_progress.u_ram``
mutants         open    22 of 30 (73%) and 13 of 20 in control logic (65%)
gatesim         pass    24 of 24; the run failed only the pending row, now removed
levels          open    the partition's own whole run says OPEN (``--only levels`` after it)
sdc, clocks,    pass    the timing audit finished; the resets are timed by their
constrained,            ``set_max_delay`` alone
exceptions
power           pass    103.2 mW in the workload run
structure,      pass
crossings,
equiv, rtl,
coverage,
bench, lvs,
routing,
placement,
grid, macros,
size, goals
drc             n/a     not run on this layout; it passed on the layout before it
==============  ======  ==================================================================

Lines from the report::

    OPEN  slack        33 of 36 items passed, 1432 s
            fail setup/func/SS: -0.10597 ns (at least 0), u_sub3/rsp_data[341] to u_sparing.u_buffer_high.u_ram/wd_in[85]; 3134 of 39978 endpoints miss, by 117.7 ns in all
            fail hold/func/FF: -0.005762 ns (at least 0), u_sparing.command_data_q[8]$_DFFE_PP_/QN to u_sub0/spr_cmd_data[8]; 35 of 40003 endpoints miss, by 0.04961 ns in all
    OPEN  electrical   10 of 13 items passed, 1430 s
            fail slew/func/SS: 124 pins over; worst rebuffer8119/A 0.3482 ns (at most 0.32), u_registers.errors_q[3][15]$_DFFE_PP_/SE 0.3482 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: host_req1_valid
    OPEN  ir           0 of 2 items passed, 2248 s
            fail drop/VDD: 3.8541 % (at most 1.5), 27 mV at u_sparing.u_progress.u_ram (42.765, 295.536)
    PASS  clocks       13 of 13 items passed, 6014 s
    PASS  sdc          21 of 21 items passed, 6023 s
    OPEN  levels       0 of 1 items passed, 19 s
            fail dmc_subchannel: build/signoff/dmc_subchannel/report.json says OPEN [open: listed at the block's level]

Not checked
-----------

The project's own checks of the same layouts are in `crossing-skew`_ and `own-checks`_. The idle
ratio was not run on the routed top, and DRC not on the top's latest layout.

.. _top-route: top-route.rst
.. _mutant-sharpening: mutant-sharpening.rst
.. _crossing-skew: crossing-skew.rst
.. _own-checks: own-checks.rst
.. _top-clock-balance: top-clock-balance.rst
