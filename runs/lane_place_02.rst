Lane placement 02: supplies of the scan cells
=============================================

After lane placement 01 a count of open supply pins in the placed database
found 3,278 of them: the VDD and VSS pins of the 1,637 scan flops and of the
two ``scan_out`` buffers. These cells are created by the scan scripts on
the database, and only ``global_connect`` puts their supply pins on the
nets; the cells that repair adds were connected. The grid check at the
floorplan could not see it, since it looks at the grid's shapes.

Every placement stage now runs ``global_connect`` before it writes its
database, and then stops if any instance has a supply pin on no net
(``flow/common/checks.tcl``). With the fix removed from the scan stage, the
check stopped that stage on the 3,274 pins of the scan flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Open supply pins
     - Compute WNS (ps)
     - Cell area (um2)
   * - lane placement 01 (1c2d6de)
     - 3,278
     - +17.9
     - 1,652.4
   * - lane placement 02 (17da99f)
     - 0
     - +17.9
     - 1,652.4

Placement and timing are unchanged. In the same round the other checks of
the flow were each seen to fail once on a bad input: a constraint naming a
port that does not exist stopped the log check of the timing report, the
scan stage before stitching stopped it on 1,637 unconstrained scan inputs,
a placed netlist with one NAND2 turned into a NOR2 was found not
equivalent, and a DEF with ``eng_clk`` moved off the middle and
``res_done`` moved to the north edge failed the floorplan check on both.
