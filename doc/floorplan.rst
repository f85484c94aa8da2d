Floorplan
=========

The die has 126 columns and 95 rows in nextpnr's grid. Multipliers lie in rows 10, 34 and 58 (52 each) and EBRs in rows 22, 46, 70 and 82 (52 each). Logic sites fill rows 2 to 93 apart from those rows, 984 LUTs per row. The regions below are given as rectangles of (column, row) corners in ``flow/floorplan_regions.py``, which both the placement constraints (``flow/floorplan.py``, run by nextpnr before placement) and the budget check (``flow/check_floorplan.py``) read.

====== ============================================================ =================================================
Region Rectangles                                                   Contents
====== ============================================================ =================================================
top    (10,2)-(124,9), (10,11)-(30,22), (87,11)-(122,22)            MACs, the MAC ends of the frame streams, timer,
                                                                    registers, MDIO
left   (2,2)-(9,22), (2,23)-(3,45)                                  ADC gearing and training, beside bank 7
right  (117,70)-(124,92), (123,47)-(124,69)                         DAC crossing and gearing, beside bank 3
dsp    (4,23)-(122,69), (31,10)-(86,22)                             RX and TX chains, prefetch FIFOs
bottom (2,70)-(116,94), (2,46)-(3,69)                               slot buffers and crossbar (EBR rows 70 and 82),
                                                                    uplink framers, downlink engine, SRAM controller
====== ============================================================ =================================================

The uplink frame stream stages are left free, so that the placer spreads them between the slot buffers and the MACs. Flip-flops are left free as well, because the packer clusters each with its logic cell and a region on a cluster member that differs from the root's makes the cluster unplaceable. Carry chains take the region of the logic that drives their operands. I/O cells, PLLs, edge clock buffers and dividers are fixed by the pin plan.

Both variants use the same regions. Only the contents of the DSP region change.

Budget
------

The check counts each region's LUT, flip-flop, EBR and multiplier sites from the chip database (through nextpnr) against the cells of the units assigned to it, either from the unit estimates or from a synthesized netlist. The DSP region must hold the larger variant with the later gain change (a tenth) and 15% spare, and the shell regions 15% spare.

=========== ====== ====== ====== ======== ===================================================
Region      LUTs   FFs    EBRs   Multipl. Need of variant A (netlist of commit 4fd9c9b)
=========== ====== ====== ====== ======== ===================================================
top         12,376 12,376 25     0        1,873 LUTs, 1,863 FFs, 2 EBRs
left        1,568  1,568  3      4        1,104 LUTs, 697 FFs
right       1,696  1,696  4      0        202 LUTs, 245 FFs
dsp         46,816 46,816 76     128      17,342 LUTs, 25,218 FFs, 25 EBRs, 40 multipliers
bottom      20,592 20,592 100    0        7,397 LUTs, 5,471 FFs, 69 EBRs
=========== ====== ====== ====== ======== ===================================================

With the unit estimates the check fails in the converter strips: the estimate of 2,500 LUTs for the converter I/O does not fit the strips beside banks 7 and 3, while the synthesized converter I/O (1,104 and 202 LUT sites with spare) does. With the plan from before the review the check fails as it must (top band EBRs 83 needed against 52, DSP multipliers 126 against 104).

Results
-------

Placement with the regions gives about twice the wire length of an unconstrained placement of the same netlist (heap placer, 430,000 against 220,000), because every connection between the top band and the DSP region crosses the die. The run records under ``runs/`` give the achieved frequencies with and without the regions.
