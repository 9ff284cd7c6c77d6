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

Top
---

The top's structure check failed on the constant AXI4-Lite responses and the unread byte address
bits, and its crossings check on the reset and scan inputs, which are asynchronous at the top.
Both pass with the entries now in ``signoff/okehampton_dmc.toml`` (``--only structure,crossings``).

==============  ======  ==================================================================
Check           Result  Figure or line
==============  ======  ==================================================================
slack           fail    setup -462.4 ps (SS), hold -28.6 ps (FF), shift hold -160.7 ps
electrical      fail    slew 400 ps on 79 pins; six ports without a buffer
ir              fail    3.81% on VDD, 26.6 mV over ``u_sub3``
gatesim         fail    0 of 24: assertions fire in the first cycle from random states
structure       pass    after the entries above (``--only structure,crossings``)
crossings       pass    after the entries above
coverage        pass    twelve bench runs pass too
equiv, rtl      pass    final netlist against synthesis and against the RTL
lvs             pass
routing         pass
placement       pass
grid            pass
macros          pass
power           pass
==============  ======  ==================================================================

When this state was recorded, the top's run had not yet finished its DRC, mutant, clock, SDC and
record checks. The mutant figures of the current testbench are in `mutant-sharpening`_.

Lines from the report::

    FAIL  slack        29 of 36 items passed, 2515 s
            fail setup/func/SS: -0.46243 ns (at least 0), u_sub3/rsp_data[327] to u_sparing.u_buffer_high.u_ram/wd_in[71]; 9008 of 39978 endpoints miss, by 1449 ns in all
            fail hold/func/FF: -0.028593 ns (at least 0), u_request_fifo3.head_q[60]$_DFFE_PP_/QN to u_sub3/req_data[60]; 722 of 40003 endpoints miss, by 3.131 ns in all
            fail hold/shift/SS: -0.16072 ns (at least 0), rst_quarter_n to u_clocking.u_quarter_reset.stage1_q$_DFF_P_/D; 3 of 40018 endpoints miss, by 0.1869 ns in all
    FAIL  ir           0 of 2 items passed, 3117 s
            fail drop/VDD: 3.8069 % (at most 1.5), 26.6 mV at u_sub3 (645.135, 100.857)
    FAIL  electrical   6 of 13 items passed, 2506 s
            fail slew/func/SS: 79 pins over; worst load_slew96907/A 0.4004 ns (at most 0.32)
            fail port_buffers: 6 ports meet logic with no buffer or pad between: axil_araddr[10], axil_araddr[11], axil_araddr[7], ck_core, ck_scan and 1 more

Not checked
-----------

The project's own checks of the same layouts are in `crossing-skew`_ and `own-checks`_. The idle
ratio, the four-state reset check and the scan shift simulation were not run on the routed top.

.. _top-route: top-route.rst
.. _mutant-sharpening: mutant-sharpening.rst
.. _crossing-skew: crossing-skew.rst
.. _own-checks: own-checks.rst
