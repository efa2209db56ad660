Runs
====

Each row is one run of one level. Slack is at SS (0.63 V, 100 C) for setup
and FF for hold, with ideal clocks before the tree, 5% OCV, 10% on the SRAMs
and the specification's uncertainty. Every SRAM timing rests on the
typical-only fakeram Liberty, so the slack figures are estimates. Overflow is
from a trial global route of the placed database, and the DRC count is
``check_placement`` until the layout is routed. Cell counts include tap
cells, and area is standard-cell area.

======  ===========  ==========  ========  ===========  ========  ========  ===  ===========  =======  ======
run     level        stage       WNS (ps)  TNS (ps)     hold      overflow  DRC  area (um2)   util.    cells
======  ===========  ==========  ========  ===========  ========  ========  ===  ===========  =======  ======
1       igs_slice    placement   -68.3     -1,980.9     not run   not run   0    2,564.5      55.55%   21,474
1       igs_est      placement   +6.4      0            not run   not run   0    2,350.6      52.43%   19,501
2       igs_slice    placement   -2.9      -11.2        +11.2     not run   0    2,565.8      55.56%   21,478
2       igs_est      placement   0.0       0            +0.31     not run   0    2,294.8      52.63%   19,098
3       igs_slice    placement   -6.2      -13.9        +13.0     0         0    2,567.7      54.07%   21,533
3       igs_est      placement   +40.4     0            +0.24     0         0    2,289.6      51.95%   19,055
4       igs_slice    placement   -6.2      -13.9        +13.0     0         0    2,567.7      54.07%   21,533
4       igs_est      placement   +59.6     0            +0.28     0         0    2,288.7      51.94%   19,036
5       igs_slice    placement   -6.2      -13.9        +13.0     0         0    2,567.7      54.07%   21,533
5       igs_est      placement   +59.6     0            +0.28     0         0    2,288.7      51.94%   19,036
======  ===========  ==========  ========  ===========  ========  ========  ===  ===========  =======  ======

Records:

* Partitions, run 1: first synthesis and placement (cells per module, the
  first outline, the slice's missed setup)
* Partitions, run 2: setup repair at placement
* Partitions, runs 3 to 5: outline growth and a clean rebuild

The placed partitions of run 5:

.. image:: igs_slice_place.png
   :alt: igs_slice after detailed placement, run 5

.. image:: igs_est_place.png
   :alt: igs_est after detailed placement, run 5
