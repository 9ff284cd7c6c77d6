Repeat run of the same inputs
=============================

Before any closure change can be judged, a rerun of the same inputs must give the same layout. Earlier
runs had moved the top's worst path by up to 160 ps between changes that did not touch it, and the
seeds and thread count were left to the defaults.

Change
------

Both levels' settings now state the global placement seed (``GLOBAL_PLACEMENT_ARGS = -random_seed 1``)
and the router's seed (``OR_SEED = 1``), and every layout stage runs at eight threads
(``FLOW_THREADS``, set in the tools' make include). Nothing else is seeded in the flow.

Run
---

``make all`` ran twice at commit ``baacb1c``, at the same time, from two checkouts with build folders
of their own, through both levels to their GDS: the partition, its views and the top on them. The
machine was shared with other work, so the two runs were timed under different loads.

Every stage's database, DEF and netlist came out byte for byte the same at both levels (first 12
digits of each file's SHA-1):

===============  ===============  ==============
File             dmc_subchannel   okehampton_dmc
===============  ===============  ==============
1_2_yosys.v      951ffecece4b     d345af916615
2_floorplan.odb  cb9b60f9c120     6bfa99e5c854
3_place.odb      01ddba837119     0ac8f708d1c3
4_cts.odb        3cbe10a9564b     6fa955ad8c3c
5_1_grt.odb      cae1d9cec4d6     1e8498654be2
5_route.odb      65f4cdbf8193     b869c7168dd4
6_final.odb      85b161ed7637     bcd34a735a8a
6_final.def      65efb7e09222     dd4aab9f97e0
6_final.v        cd706bf52670     12eb6e402622
===============  ===============  ==============

The GDS files differ only in the date stamps of the library and structure records, 1,156 bytes in
the partition's, which the stream writer takes from the clock. The flow's own figures are therefore
equal too:

=================================  ===============  ===============
Figure (flow, final report)        dmc_subchannel   okehampton_dmc
=================================  ===============  ===============
Worst setup slack at SS            -0.26 ps         +1.47 ps
Top clock balance at global route  n/a              partitions' registers 668.2 ps, top's 673.0 ps
Router violations                  0                3 (M8 spacing)
=================================  ===============  ===============

The three router violations lie between the supply nets' M8 straps over the progress SRAM, which
were 1 um wide with 0.6 um between them. From 1 um width on, the layer asks for 1 um, and the straps
are now 0.9 um wide with 0.7 um between them (``flow/scripts/top_grid.tcl``).

Not checked
-----------

The repeat holds at eight threads on this machine. A run at another thread count, or with another
build of the router, was not made and can differ.
