Layout runs
===========

Every run that decided a setting of the flow has a record in this folder. Figures are at the
slow corner (SS, 0.63 V, 100 C) with the functional SDC, its derates and uncertainty. Up to
placement they are before the clock tree, so hold is judged with ideal clocks. From the
partition's route on, hold is the worst of the slow and fast corners with the tree built. The RTL moved between runs while the
partition and top were being written, so the cell counts differ a little from row to row.

========================  ==============  ==========  =======  ========  ========  ========  ===================  =========  ================
Run                       Level           Stage       Cells    WNS (ps)  TNS (ns)  Hold      Global route         DRC        Die (um)
                                                                                   (ps)      overflow (tracks)
========================  ==============  ==========  =======  ========  ========  ========  ===================  =========  ================
`first-synthesis`_        dmc_subchannel  synthesis   69,551   n/a       n/a       n/a       not run              not run    n/a
`first-synthesis`_        okehampton_dmc  synthesis   89,944   n/a       n/a       n/a       not run              not run    n/a
`partition-placement`_    dmc_subchannel  placement   70,641   +24.9     0.0       -6.5      not run              not run    159.6 x 187.2
`top-placement`_          okehampton_dmc  placement   91,641   -590.9    -2,084.0  -1.1      46,196               not run    730.6 x 293.3
`top-regions`_            okehampton_dmc  placement   91,041   -4,817.2  -82,257   +38.5     not run              not run    730.1 x 293.2
`partition-route`_        dmc_subchannel  final       70,205   -17.8     -0.05     +0.8      27                   0          159.5 x 187.0
`partition-route`_        dmc_subchannel  clock tree  71,649   -215.5    -151.6    +4.3      not run              not run    160.0 x 187.6
`partition-route`_        dmc_subchannel  global      71,649   -197.6    -145.2    +1.2      19                   not run    160.0 x 187.6
                                          route
`partition-route`_        dmc_subchannel  final       71,649   -180.5    -123.9    +5.6      19                   0          160.0 x 187.6
`top-strip`_              okehampton_dmc  placement   68,900   -596.5    -374.8    -2.9      3,894                not run    730.7 x 307.3
`partition-room`_         dmc_subchannel  final       69,636   +0.5      0.0       -8.2      57                   0          159.6 x 187.2
`landing-check`_          dmc_subchannel  final       70,198   +3.0      0.0       -22.0     not read             0          159.7 x 187.3
`landing-check`_          okehampton_dmc  placement   69,982   -543.6    -226.1    -4.7      not run              not run    730.7 x 307.3
`host-port-capture`_      okehampton_dmc  placement   68,786   -582.8    -365.6    -4.6      not run              not run    731.1 x 307.5
`partition-port-hold`_    dmc_subchannel  final       70,198   +3.0      0.0       -1.1      not read             0          159.7 x 187.3
`top-clock-tree`_         okehampton_dmc  clock tree  69,982   -242.0    -6.0      +8.6      not run              not run    731.1 x 307.5
`top-clock-tree`_         okehampton_dmc  global      69,982   -457.3    -43.0     +3.9      1,777                not run    731.1 x 307.5
                                          route
`top-route`_              okehampton_dmc  final       70,514   -462.4    -1,449    -28.6     12,256 over margin,  0          731.1 x 307.5
                                                                                             none short
`signoff-runs`_           dmc_subchannel  final       70,190   +1.1      0.0       +1.9      53 over margin,      0          159.7 x 187.3
                                                                                             none short
`signoff-runs`_           okehampton_dmc  final       70,506   -316.6    -430.6    -17.3     9,740 over margin,   0          731.1 x 307.5
                                                                                             none short
`top-clock-balance`_      okehampton_dmc  final       70,506   -106.0    -117.7    -5.8      5,986 over margin,   0          731.1 x 307.5
                                                                                             none short
`repeat-run`_             dmc_subchannel  final       70,198   -0.3      -0.0      n/a       40 over margin,      0          159.7 x 187.3
                                                                                             none short
`repeat-run`_             okehampton_dmc  final       70,514   +1.5      0.0       n/a       1,266 over margin,   3          731.1 x 307.5
                                                                                             none short
`clock-insertion`_        okehampton_dmc  final       74,822   0.0       0.0       +12.0     7,583 over margin,   0          731.1 x 310.5
                                                                                             none short
`closure-round`_          dmc_subchannel  final       70,190   passes    0.0       -1.5      17 over margin,      0          159.7 x 187.3
                                                                                             none short
`closure-round`_          okehampton_dmc  final       75,612   -892.6    -25.8     passes    17,222 over margin,  0          731.1 x 310.5
                                                                                             none short
`test-control-slew`_      dmc_subchannel  final       70,190   +5.2      0.0       +2.5      not read             0          159.7 x 187.3
`test-control-slew`_      okehampton_dmc  final       75,612   +8.5      0.0       +7.0      not read             0          731.1 x 310.5
`idle-gates-layout`_      dmc_subchannel  final       70,228   +5.5      0.0       +9.6      not read             0          159.9 x 187.5
`idle-gates-layout`_      okehampton_dmc  final       76,442   -14.2     -0.06     +5.6      not read             0          731.6 x 310.6
`top-drop-and-tree`_      okehampton_dmc  final       76,442   -26.2     -0.26     +9.1      not read             not read   731.6 x 310.6
`top-drop-and-tree`_      okehampton_dmc  final       76,442   -3.2      -0.003    +7.1      not read             0          731.6 x 310.6
`top-drop-and-tree`_      okehampton_dmc  final       76,442   -1.5      -0.002    +9.3      17,965 over margin,  0          731.6 x 310.6
                                                                                             none short
`top-routed-eco`_         okehampton_dmc  final       76,442   +14.8     0.0       +3.3      17,965 over margin,  0          731.6 x 310.6
                                                                                             none short
`rtl-mends`_              dmc_subchannel  final       71,807   +0.6      0.0       +9.5      173 over margin,     0          160.5 x 188.2
                                                                                             none short
`rtl-mends`_              okehampton_dmc  final       84,218   -50.4     n/a       n/a       not read             44         734.2 x 312.4
`rtl-mends`_              okehampton_dmc  final       84,936   -20.2     -0.11     +7.8      not read             0          734.2 x 315.4
`rtl-mends`_              okehampton_dmc  final       84,218   -12.6     -0.01     +0.1      11,103 over margin,  0          734.2 x 315.4
                                                                                             none short
`area-relayout`_          okehampton_dmc  final       84,218   +1.6      0.0       +0.1      11,103 over margin,  0          734.2 x 315.4
                                                                                             none short
`area-relayout`_          dmc_subchannel  final       73,353   not read  not read  not read  not read             0          160.4 x 188.1
`area-relayout`_          dmc_subchannel  final       73,353   +4.2      0.0       +8.3      49 over margin,      0          159.8 x 187.4
                                                                                             none short
`area-relayout`_          okehampton_dmc  final       84,218   +12.0     0.0       +9.4      11,438 over margin,  0          731.4 x 313.6
                                                                                             none short
`area-relayout`_          okehampton_dmc  final       84,218   +7.5      0.0       +9.5      11,438 over margin,  0          731.4 x 313.6
                                                                                             none short
`consecutive-read-rate`_  okehampton_dmc  global      100,468  -228.3    -12.78    +7.8      53,321 over margin,  27 in ECO  731.4 x 312.6
                                          route                                              1,074 short
`consecutive-read-rate`_  okehampton_dmc  global      87,128   -139.9    -30.57    +9.1      127,193 over         not        731.4 x 312.6
                                          route                                              margin, 3,463 short  converged
`consecutive-read-rate`_  okehampton_dmc  placement   87,128   -439.5    -285.1    +16.2     failed               not run    731.4 x 312.6
`consecutive-read-rate`_  okehampton_dmc  global      87,128   -33.6     -0.13     +7.6      98,269 over margin,  not run    731.4 x 314.4
                                          route                                              2,052 short
`consecutive-read-rate`_  dmc_subchannel  final       72,601   +12.4     0.0       +4.2      56 over margin,      0          159.7 x 187.2
                                                                                             none short
`consecutive-read-rate`_  okehampton_dmc  final       84,276   not read  not read  not read  25,755 over margin,  3,894 in   731.0 x 313.4
                                                                                             none short           ECO
`consecutive-read-rate`_  okehampton_dmc  final       84,276   not read  not read  not read  27,305 over margin,  0          731.0 x 313.4
                                                                                             none short
`consecutive-read-rate`_  dmc_subchannel  final       72,711   +4.3      0.0       +4.1      13 over margin,      0          159.7 x 187.3
                                                                                             none short
`consecutive-read-rate`_  okehampton_dmc  final       84,276   -142.6    not read  not read  10,402 over margin,  0          731.0 x 313.4
                                                                                             none short
`consecutive-read-rate`_  okehampton_dmc  final       84,276   -2.2      -0.002    +6.9      13,100 over margin,  0          731.0 x 313.4
                                                                                             none short
========================  ==============  ==========  =======  ========  ========  ========  ===================  =========  ================

The cell counts are those of synthesis, without the buffers and taps that layout adds. The
`repeat-run`_ and `clock-insertion`_ rows give the flow's own final figures (hold is the routed
repair's); the `closure-round`_ rows give sign-off's, where the top's setup miss lies only on the
``cfg_`` and ``sts_`` pins of the partition views; with the views and constraints of ``fda64b7``
the same layout passes setup by 7.1 ps and hold by 9.0 ps. The
trial clock trunk of the top is recorded with `top-placement`_: 249.6 ps late and 214.8 ps
early to ``u_sub3``, against the 270 ps of the Okehampton-DMC architecture (Clock tree and
timing budgets). On the taller strip of `top-strip`_ it takes 267.4 ps late and 230.8 ps early.

The register stages across the strip and the sparing controller's slot share, with the
testbench and synthesis figures before and after, are recorded in `strip-stages`_. The early
sign-off runs of both levels are recorded in `early-signoff`_, and the testbench run on
the model that the mutant check simulates in `mutant-model`_, the bench checks added for the
surviving mutants in `mutant-sharpening`_, those added for the mutants that survived them in
`mutant-survivors`_, those added for the survivors on the RTL with the idle gates in
`mutant-survivors-2`_, and those added for the age-order and precharge survivors in
`mutant-survivors-3`_. Each level's placed
picture is in this folder (``dmc_subchannel_place.png`` and
``okehampton_dmc_place.png``), and so is the routed partition (``dmc_subchannel_route.png``).
The partition's routed rows differ in RTL. The second `partition-route`_ row misses by 180 ps
on a path from ``rsp_room``, which `partition-room`_ removes; its slack is sign-off's, and it
misses hold by 8.2 ps on input ports. `partition-port-hold`_ pads the input ports' hold paths and
strengthens the SRAMs' clock leaves, and its row is that record's run 2. The last three rows are
sign-off's figures on the routed layouts: the partition, and the top before and after
`top-clock-balance`_, whose record holds the other runs of that change. `crossing-skew`_ holds the
top's crossing-skew report, before and after the balance. `top-placed-paths`_ records the RTL change
for the paths that the placed top still missed after the register stages, with estimates from
synthesizing each changed module alone, and has no row because no layout was built from it. The equivalence proofs of both levels,
stage by stage and from the RTL to the final netlist, are recorded in `equivalence`_.
The idle power of the partition and of the
whole block, with its breakdown by clock group and unit, is in `idle-power`_.

The first four `consecutive-read-rate`_ rows are the top with six egress entries a lane, which did
not lay out within the die area limit: with the entries' hold multiplexers at 63.5%, then with a gate
per entry at 63%, with request FIFO regions, and at 62.5%. Their figures are the flow's own. The top
then went back to four entries and rebuilt to the last `area-relayout`_ layout. The six rows after
them are the partitions' turns at the lanes: the partition of ``be494e4`` and the top on it (the hold
ECO left router violations, and then the boundary skew missed), then the partition of ``110ecc9``
and the top on it with the tree led by 50 ps and by 15 ps. Their slack is sign-off's, and the last
row's comes from the top's whole run.

`handoff-views`_ measures the partition's timing views against flat timing on the layouts of commit
``baacb1c``, records their fix, the first hand-off views of both levels and their checks, and the
instance counts of that build.

.. _first-synthesis: first-synthesis.rst
.. _partition-placement: partition-placement.rst
.. _top-placement: top-placement.rst
.. _partition-room: partition-room.rst
.. _landing-check: landing-check.rst
.. _partition-port-hold: partition-port-hold.rst
.. _mutant-model: mutant-model.rst
.. _mutant-sharpening: mutant-sharpening.rst
.. _mutant-survivors: mutant-survivors.rst
.. _mutant-survivors-2: mutant-survivors-2.rst
.. _mutant-survivors-3: mutant-survivors-3.rst
.. _top-regions: top-regions.rst
.. _early-signoff: early-signoff.rst
.. _partition-route: partition-route.rst
.. _top-strip: top-strip.rst
.. _host-port-capture: host-port-capture.rst
.. _top-clock-tree: top-clock-tree.rst
.. _top-route: top-route.rst
.. _signoff-runs: signoff-runs.rst
.. _crossing-skew: crossing-skew.rst
.. _top-clock-balance: top-clock-balance.rst
.. _top-placed-paths: top-placed-paths.rst
.. _strip-stages: strip-stages.rst
.. _equivalence: equivalence.rst
.. _idle-power: idle-power.rst
.. _handoff-views: handoff-views.rst
.. _repeat-run: repeat-run.rst
.. _consecutive-read-rate: consecutive-read-rate.rst
.. _clock-insertion: clock-insertion.rst
.. _closure-round: closure-round.rst
.. _test-control-slew: test-control-slew.rst
.. _idle-gates-layout: idle-gates-layout.rst
.. _top-drop-and-tree: top-drop-and-tree.rst
.. _top-routed-eco: top-routed-eco.rst
.. _rtl-mends: rtl-mends.rst
.. _area-relayout: area-relayout.rst

The three `top-drop-and-tree`_ rows are sign-off's figures on the top rebuilt from its floorplan with
the SRAM clock branch alone, then with the SLVT tree and the dense grid, and then with the dense M7
over the partitions only (commit ``cc43d1a``), which the top figures of an earlier README came from.

The `top-routed-eco`_ row gives sign-off's figures on the top of ``5d6c139``, whose routed ECO
swaps 102 cells to SLVT and pads 1,984 registers behind the inputs with 2,360 buffers.

The `rtl-mends`_ rows are the layouts of the RTL with the mends of eight defects. The partition's row
and the top's last row are sign-off's figures on the layouts that an earlier README took its figures from
(commits ``3fcf20d`` and ``a6cf4ac``). The top's first row is the flow's own figure before the routed
ECO at 62.5% utilization, where the ECO's hold pads left 44 router violations, and its second row is
sign-off's on the layout with a ``div_sync`` copy for each partition, which was taken back.

The `area-relayout`_ rows are sign-off's figures on the top of ``a6cf4ac`` after the routed ECO
moved the ``div_sync`` register one clock buffer earlier, then the partition laid out at 62.5%
utilization, whose die was still over its limit (the flow's own run, not signed off), the partition
at 63% (``de5b0ea``), the top on it before the slew stage of the routed ECO, whose electrical check
failed on 29 pins, and the top with it (``a4082e9``), which the README's figures come from.
