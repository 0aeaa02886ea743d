Runs
====

One line per run that decided something; the record of each is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - R01 first synthesis, 128 and 64 entries
     - synthesis
     - -1.73 / -1.90 (ideal wires)
     - -273 / -192
     - not timed
     - n/a
     - n/a
     - 3.648 / 2.764 incl. macros
   * - R02 first placement, 64 entries
     - detailed placement
     - -2.94 (ideal clocks)
     - -248
     - not timed
     - 0.099 (placement)
     - not routed
     - 3.354 incl. macros, 57.6%
