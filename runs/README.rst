Runs
====

Each row is one run that decided something. WNS, TNS and hold are at ``SS_aged`` with ideal clocks and wires
estimated from placement, unless the row says otherwise. Overflow is from a trial global route. DRC is not counted
before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS ps
     - TNS ns
     - Hold ps
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - first synthesis
     - ``b87c6b0``
     - ``bfe_slice``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,446 (12,105 cells)
     - First synthesis of both levels
   * - first synthesis
     - ``ab74fd8``
     - ``bfe_top``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,101 (17,365 cells)
     - First synthesis of both levels
   * - first placement
     - ``b87c6b0``
     - ``bfe_slice``
     - detailed placement
     - +87
     - 0
     - +17
     - not run
     - not run
     - 
     - Placement of the top
   * - first placement
     - ``ab74fd8``
     - ``bfe_top``
     - detailed placement
     - -598
     - -138.7
     - +20
     - not run
     - not run
     - 
     - Placement of the top
   * - transport registers, free placement
     - ``324c2f8``
     - ``bfe_top``
     - detailed placement
     - -493
     - -18.6
     - +19
     - not run
     - not run
     - 7,669
     - Placement of the top
   * - transport registers held on their spans
     - ``edfb480``
     - ``bfe_top``
     - detailed placement
     - +56
     - 0
     - +22
     - 24 edges by one track
     - not run
     - 7,292
     - Placement of the top
   * - slice with the transport RTL
     - ``edfb480``
     - ``bfe_slice``
     - detailed placement
     - +74
     - 0
     - +17
     - none
     - not run
     - 2,786 (cells only)
     - Placement of the top
