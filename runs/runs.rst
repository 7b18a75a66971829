====
Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack
is setup slack at SS in func mode. Hold, overflow and DRC figures need a clock
tree and routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial-place-1
     - 449db87
     - xbar_quadrant
     - detailed placement
     - +140.0
     - 0
     - not run
     - not run
     - not run
     - 5,941
   * - trial-place-1
     - 449db87
     - xbar_arbiter
     - detailed placement
     - +19.9
     - 0
     - not run
     - not run
     - not run
     - 5,117
   * - trial-place-1
     - 449db87
     - xbar_slice
     - detailed placement
     - -87.1
     - -517.8
     - not run
     - not run
     - not run
     - 5,048
   * - trial-place-2
     - 68fe8cd
     - xbar_slice
     - detailed placement
     - +23.5
     - 0
     - not run
     - not run
     - not run
     - 5,039
