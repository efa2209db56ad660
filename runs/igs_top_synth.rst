Top synthesis, partitions as black boxes
========================================

The first synthesis of ``igs_top`` ran with ``make -f flow/top.mk synth-top``
(Yosys at the WC corner, LVT and RVT, partitions ``igs_slice`` and ``igs_est``
left as black boxes). It reached the netlist ``1_2_yosys.v`` on the third try.

The first try stopped in the hierarchy check, because the SRAM wrappers inside
the partitions name ``fakeram_256x64`` and ``fakeram_256x128`` before the
partitions are made black boxes::

    ERROR: Module `\fakeram_256x128' referenced in module `\igs_sram_256x128'
    in cell `\u_ram' is not part of the design.

We added the two SRAM Liberty files to the top's libraries. The second try
stopped on the generators' sine tables::

    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

We raised ``SYNTH_MEMORY_MAX_BITS`` to 8192, so each table is mapped to logic.

=====================  ==========  =================================
figure                 estimate    first synthesis
=====================  ==========  =================================
own cells              12,000      27,631
own cell area          (none)      3,531 um2
=====================  ==========  =================================

The cell count is more than twice the estimate, and the area does not fit the
planned spine. A spine of 14 um between slices of about 130 um offers about
3,800 um2, which the logic alone would fill to over 90% before scan, clock tree
and repair. The spine height or the generators' structure must be revisited
before the top floorplan is fixed.

The step after synthesis (``1_synth.odb``) failed as expected, since the
partition views did not exist yet (``ORD-2013 instance u_est LEF master
igs_est not found``).

Second synthesis, scan-ready flip-flops
---------------------------------------

The first netlist mapped every flip-flop to DFFHQx4, which has no scan twin,
so the top's chains could not be built from it. The top now bars DFFHQx4 the
same way as the partitions (an override of ``DONT_USE_CELLS``), and the
flip-flops come out as DFFHQNx1, which the floorplan swaps for SDFHx1. With
the partition views present, synthesis reads them as library cells and keeps
the partitions as black boxes as before.

=====================  ================  ================  ================
figure                 first             second            third
=====================  ================  ================  ================
own cells              27,631            27,881            28,851
own cell area          3,531 um2         3,354.7 um2       3,463.3 um2
flip-flops             2,585 DFFHQx4     2,585 DFFHQNx1    2,585 DFFHQNx1
=====================  ================  ================  ================

The third synthesis is the same setup on later RTL of the generators, the
register file, the sequencer and the input stage, and every placement run
after the first uses it. After the scan swap the
second netlist has 3,543.1 um2 and the third 3,651.7 um2, since an SDFHx1 is
as large as a DFFHQx4. The spine is sized from the second and checked against
the third in "Top floorplan: spine height and partition outlines".

Note that the four copies of the stream registers (``copy_*`` in
``igs_input``) are merged into one by synthesis in every netlist, despite
their ``keep`` attribute. The ``in_`` pins of all five partitions
hang on ``u_input.copy_*``. That is a question for the RTL, and the top is built with
the merged netlist.
