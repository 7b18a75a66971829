========
route-13
========

The machine was replaced after route-12, with an empty build folder. Both
partitions were rebuilt from synthesis with commit e2ab7b7, the quadrant at 8
threads and the arbiter at 6 threads side by side (`make NUM_CORES=8
xbar_quadrant-gds xbar_quadrant-final-views` and the same for the arbiter at
6). Their flow has not changed since route-11, and the run shows that an
empty build gives the same partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-11
     - Route-13
   * - arbiter routed database (``5_2_route.odb``, sha1)
     - ce428edb...
     - ce428edb...
   * - quadrant at global route, setup at SS / hold at FF
     - +34.4 / +10.0 ps
     - +34.4 / +10.0 ps
   * - quadrant final report, setup at SS / hold at FF
     - +42.2 / +6.8 ps
     - +42.2 / +6.8 ps
   * - quadrant detailed routing
     - 0 violations, 1 h 56 min at 8 threads
     - 0 violations, 1 h 34 min at 8 threads, peak 21.0 GB

The quadrant took about 12 minutes from synthesis to the start of detailed
routing, and the arbiter about an hour to its views. The top was not built,
because the quadrant's routed views came too late for the top's 3 to 4 hours
of stages in this session, and the sign-off command was not run on either
partition in this run. A whole `make signoff` from an empty build is therefore
about 1 h 50 min for the partitions, plus the top's stages and sign-off,
which is over the six hours aimed at.
