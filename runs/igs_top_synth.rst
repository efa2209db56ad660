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
igs_est not found``). Floorplan and placement of the top have not run.
