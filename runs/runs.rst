Runs
====

One row a run that decided something. Timing is at SS in the functional mode
unless noted. Records give the cause and fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1024-mux
     - synthesis
     - clock target out of reach by 9.2 ns
     - not read
     - not read
     - n/a
     - n/a
     - 12,925
     - first synthesis and the choice of size
   * - synth-sweep
     - synthesis at 768 to 1,024
     - +96 to +139, ideal clocks, no wire load
     - 0
     - +6
     - n/a
     - n/a
     - 11,200 at 768
     - first synthesis and the choice of size
   * - place-768-norepair
     - placement
     - -2.4
     - -2.4
     - +2.5
     - not run
     - not run
     - not read
     - placement at 768 stabilizers
   * - place-768
     - placement
     - +26.6
     - 0
     - +7.9
     - not run
     - not run
     - 12,638
     - placement at 768 stabilizers
   * - place-768-rowread
     - placement
     - +108.1
     - 0
     - +10.2
     - not run
     - not run
     - 12,638
     - placement at 768 stabilizers
