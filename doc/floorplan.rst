Floorplan
=========

The die has 126 columns and 95 rows in nextpnr's grid. Logic tiles fill columns 2 to 124 of rows 2 to 93, with 8 LUTs and 8 flip-flops each, except in rows 10, 34 and 58, which hold the multipliers (52 each), and rows 22, 46, 70 and 82, which hold the EBRs (52 each). Both images use one shell floorplan. The converter I/O, the MACs, the slot buffers and packet engine, the SRAM controller, the timer and the register file are constrained to the same regions in A and B, and only the contents of the DSP region change.

The regions are rectangles of (column, row) corners in ``flow/floorplan_regions.py``, together with the rules that give each cell its region. The placement constraints (``flow/floorplan.py``, run by nextpnr before placement in every run of ``flow/pnr.sh`` unless ``FLOORPLAN=0``), the budget check (``flow/check_floorplan.py``), the placement check (``flow/check_placement.py``), the region crossing check (``flow/check_region_crossings.py``) and the placement picture (``flow/placement_picture.py``) all read that file. With the regions, ``flow/pnr.sh`` runs nextpnr's heap placer without its limit of attempts per cell, because the static placer hangs in legalisation with regions. The placed netlist is then routed in a second run of nextpnr, with router1, and with router2 on the same placement when router1 passes ``ROUTE_LIMIT`` seconds (30 minutes unless set). Before routing, ``flow/region_repair.py`` puts back any cell that the annealer left outside its region, because the annealer checks the region of the cell it moves but not that of the cell it displaces.

Regions
-------

======= ====================================================== =====================================================
Region  Rectangles                                             Contents
======= ====================================================== =====================================================
top     (17,2)-(124,23), (8,20)-(16,23), EBR sites (4,22) and  MACs and their FIFOs, crossbar, scheduler, framers,
        (6,22)                                                 slot buffer banks of the first half of the antennas,
                                                               uplink configuration copy and slot event
slots   (2,44)-(120,48)                                        slot buffer banks of the other antennas, with their
                                                               write port copies, read selects and group registers,
                                                               middle stages of the IQ loops
control (96,24)-(124,43)                                       register file, SPI target, MDIO, clock sequencers, the
                                                               ctl sides of the clock crossings
timer   (57,24)-(74,43)                                        slot timer, the conv sides of the clock crossings, the
                                                               conv and sys reset synchronizers
left    (2,2)-(16,19), (2,20)-(7,21), (2,23)-(7,43)            ADC gearing, training and trackers, beside bank 7
right   (121,44)-(124,93)                                      DAC crossing and gearing, dac reset synchronizer,
                                                               beside bank 3
bottom  (8,82)-(120,93), (2,49)-(7,93)                         frame receivers, ring, reader and its prefetch
                                                               registers, look-ahead table, SRAM controller,
                                                               downlink configuration copy and slot event
dsp     (8,49)-(120,81), (8,24)-(56,43), (75,24)-(95,43)       RX and TX chains, prefetch FIFOs and their registers,
                                                               loop buffers
======= ====================================================== =====================================================

The regions follow the data flow, so that only narrow registered streams cross between them. Each RX chain sends one sample stream to its slot buffer banks, in EBR row 22 or row 46, where the word passes the antenna's banks one register stage per bank. Each row has a read chain of its own through groups of 4 banks. A read request passes the groups of a row one per cycle, and each group ORs the words of its banks into the chain, each gated in the fabric by a registered select of its bank, so only a request, one word and a reset copy run between neighbouring groups. The request reaches row 46 from a register in the top band, and the last word of row 46 comes back to a register there, beside the crossbar, which stays with the framers and the MACs in the top band. The MAC receive streams go down to the frame receivers in the bottom band, which lies next to the SRAM pins of bank 6 (left) and bank 4 (bottom right). The reader and the prefetch FIFOs of the TX chains are registered at both ends of the interface between the bottom band and the DSP region. Inside the bottom band the frame receivers and the reader reach the SRAM controller through region links of three stages (Interface chapter, Region link), so none of their handshakes closes in one cycle. The TX chains sit on the right of the DSP region towards the DAC strip.

The slot buffer has 60 banks and the MACs 2 FIFOs, 62 EBRs in all. Packed into one row they filled it and made the router circle around it, so the plan keeps every EBR row below 65% of its sites. The slot buffer therefore takes all 104 EBR sites of rows 22 and 46. The banks of the first half of the antennas (A: 0 and 1, B: 0) are bound to row 22 and the others to row 46, 30 banks in each row, which with the MAC FIFOs uses 32 and 30 of the 52 sites. The slot band is 5 rows high, with the write port stages, bank selects, group registers and reset copies of its banks in the 4 logic rows beside row 46. Because HeAP's spreader does not keep cells inside their regions, the legaliser spent most of every heap iteration bringing the write stages back into this band, and gave up on some seeds (``runs/slot-band-legaliser.md``). ``flow/slot_band.py``, run by nextpnr after ``flow/floorplan.py``, therefore gives the band's regular part fixed sites: the 30 banks of row 46 on evenly spaced EBR sites in bank order, and each write group's flip-flops, one control set, in whole logic tiles of rows 47 and 48 centred on the banks that it writes. Row 22, at the lower edge of the top band, churned the same way in A, so its banks and write stages are placed alike, the stages in rows 21 and 20. The read groups, the logic and the reset copies that start each row are placed by the placer. ``flow/bus_sites.py`` does the same for the wide registers of the two crossings between the register file and the timer (configuration and status, about 200 bits each): each register fills whole tiles, in the bit order of the crossing, from the edge of its region that faces the other region (columns 74 down to 70 of the timer, 96 up to 99 of the control region), because in A the legaliser ripped the flip-flops of these registers up against each other until it gave up. It takes the crossings from the plan's list, where both clock domains of these two have a region, and any other crossing of more than 64 bits between two regions stops nextpnr before placement unless it is left to the placer with a reason (``sys_configuration``, ``sys_status`` and ``power_status``, whose sys sides lie in the top or bottom band and were placed without fixed sites on every seed of release 1.2). Every group lies in one row, because the groups are counted along row 22 and then along row 46.

The register file runs on the 50 MHz ctl clock and reaches every other unit through synchronized crossings, so its region sits at the right edge beside bank 2, which carries the SPI, 1PPS, reset and oscillator pins, at 60% of its flip-flop sites in A with growth and spare, away from the traffic between the chains and the shell. The timer drives per-chain copies of its boundaries and settings in every chain, so it sits in the middle of the DSP region above the slot band. Counting each of its connections by the distance between region centres, this position comes to about 97,000 tile-connections in A, against 114,000 in the middle of the bottom band and 135,000 to 161,000 at the edges.

Inside the DSP region each chain side gets a stripe of whole columns, the RX sides from the left and the TX sides after them. A stripe spans both parts of the DSP region, above and below the slot band, and only its lower part holds EBRs (row 70). An RX chain's mixer is mostly placed above the band while its sine table must lie below it, and the placer put both registers behind the table beside the mixer, so the slow EBR output crossed the band (1.25 and 1.28 ns of slack on A seeds 4 and 1 of release 1.3). ``flow/slot_band.py`` therefore fixes the two EBRs of each RX chain's sine table on the adjacent pair of row 70 sites nearest the middle of the stripe's columns above the band, and the register that they feed (15 flip-flops, one control set) in whole logic tiles of row 69 beside them. The band is then crossed between the two output registers. Each TX chain's prefetch FIFO is placed the same way in its TX stripe: its block RAM on the row 70 site nearest the middle of the stripe's columns above the band, or of the whole stripe where it has no part above, and its read register (36 flip-flops, one control set) in whole tiles of row 69 beside it. The placer had put that register beside the TX gate above the band, 40 rows from the RAM (1.11 ns of slack on A seed 4 at 09394de). The TX chain's sine table and its first output register follow on the free row 70 sites nearest the same middle, because once the FIFO was fixed the placer put that register of B's chain 0 above the band (1.73 ns of slack on B seed 4 at 0d71cf9). A register whose tiles beside its first EBR are taken goes to the nearest free tiles of row 69. The RX strobe copy of each chain (``chain[a].rx_strobe_held``) feeds both the sample register beside the converter strip and the oscillator beside the sine table, and its inverter's path into the oscillator crossed the band when the placer put the copy above it (1.37 ns of slack on A seed 4 of release 1.4). Its flip-flop is therefore fixed in the next free tile of row 69 beside the sine table's register, so that the band is crossed by the strobe on its way in, from register to register, and by the clock enable of the sample register. The inverter is left to the placer, because nextpnr 0.11 aborted with an internal error in a small test design when a logic cell that drives a flip-flop's data input was given a site, and the inverter drives one (``valid_line``). With ``CHAIN_STRIPES=0`` the tables, the FIFOs and the strobe copies are left to the placer. Seven tenths of the cut follow the logic tiles, shared 4:3 between an RX and a TX side because an RX side holds more flip-flops, and three tenths follow the multipliers, shared evenly, because the columns near the middle of the die have none. An even split of the multipliers alone left one TX stripe of A at 76% of its flip-flop sites, where a prefetch register on the sys clock found no tile to legalise into (``runs/floorplan-2.md``). The stripes depend on the variant and are not part of the shell. ``CHAIN_STRIPES=0`` constrains the chains to the DSP region as a whole. Keeping each TX chain's prefetch FIFO and gate to rows 59 to 81 of its stripe, around EBR row 70, was tried at c6a7a71 and 9722e21. It placed B, but the heap placer never finished its first iteration for A (over an hour, against under four minutes without it, ``runs/release-9722e21.md``), so the FIFO and gate take their whole stripe. The FIFO's own read reset copy and the fixed sites of its block RAM and read register remain.

========= ================================================ ================================================
Variant   RX stripes (columns)                             TX stripes (columns)
========= ================================================ ================================================
A         8-20, 21-33, 34-46, 47-62                        63-78, 79-89, 90-101, 102-120
B         8-33, 34-62                                      63-89, 90-120
========= ================================================ ================================================

The bottom region holds four sub-regions, the same in both variants, which keep the units that talk in one cycle close together. They lie inside the bottom region and leave its outline, and the shell, unchanged. The ring with the claim and commit logic, the reader and the look-ahead table take 40 columns of the band, below the timer and the TX stripes that they serve. The frame receivers take 22 columns between them and the SRAM controller, and the controller keeps the left strip from row 60 down and the corner of the band, beside its data pins on bank 6. The receivers' region links to the controller take the 12 columns between the two. Every other cell of the bottom region, the SRAM address register among them, may use any site of the bottom region. The ring registers the receivers' requests and its answers, and the receivers and the reader reach the controller through region links, so no handshake closes in one cycle between sub-regions. ``SUBREGIONS=0`` places without them.

The sub-regions share no site with each other, but the bottom region's other cells may use theirs. Until b161185 those cells went to a fifth sub-region, the corridors: the four pieces of the band left between the others (columns 16 to 23 and 50 to 53, the right end of the band and the top of the left strip). HeAP's legaliser searches for a site in a window clamped to a region's bounding box, which for the corridors was the whole band and strip, so most of its tries fell outside the pieces, and in A seed 1 it spent 86,000 extra calls of one heap iteration on those cells, and 136,000 of part of one with the region links taken out (``runs/slot-band-legaliser.md``). The disjoint sub-regions had been drawn because the annealer's position swap, in the nextpnr source, tests the region of the cell that it moves but not that of the cell it displaces into the old site, and two B runs each left 3 receiver flip-flops one to four columns outside the receive sub-region (``runs/downlink-closure.md``). ``flow/region_repair.py`` now moves such cells back before routing, and the placement check fails any that remain.

========== ================================================================= =================================================================
Sub-region Rectangles                                                        Cells
========== ================================================================= =================================================================
engine     (54,82)-(93,93)                                                   ``downlink.ring``, ``downlink.reader``, ``downlink.table_memory``,
                                                                             ``downlink.engine_reset``
receive    (28,82)-(49,93)                                                   ``downlink.port[0]``, ``downlink.port[1]``
memory     (2,60)-(7,93), (8,82)-(15,93)                                     ``memory`` except ``command_address``
links      (16,82)-(27,93)                                                   ``downlink.write_path[0]``, ``downlink.write_path[1]``
========== ================================================================= =================================================================

I/O cells, PLLs, edge clock buffers and dividers are placed by the pin plan.

Cell rules
----------

Most cells take the region of their unit by name. The others follow the cells they connect to:

- The conv side of a crossing goes to the timer and the ctl side to the control region. A sys side goes, as a whole, beside the cells it serves, by the loads of a destination side and the drivers of a source side. A conv or sys side takes its reset from a copy named after the crossing and the domain (``conv_status_conv_reset_copy``), which goes with its side. The ctl sides use ``ctl_reset`` itself, because its synchronizer lies in the control region.
- The cells of ``board_clocks`` go to the control region, where the sequencers run on ctl beside the oscillator and reset pins. The conv and sys reset synchronizers are the exception and go to the timer region in the middle of the die, which is nearest to their copies in every other region. The dac reset synchronizer goes to the right strip, beside the DAC gearing that it resets.
- A register named after a reset copy's ``reset_in`` is the register of the reset's source (Yosys named it after one of its loads), and goes where most of its loads are. So does a flip-flop whose every connection lies in another region, and a logic cell whose every load does, because Yosys often names a logic cell after a register two stages on (for example timer logic named after a chain's boundary register).
- The registers of ``qru_top`` that belong to no unit (the received-stream stages, the slot counter totals, the status counters and the look-ahead entry) go where most of their loads are.
- The strobe copies of the timer and the DAC lose their block names in synthesis, and each register is named after the inverter that it drives (``timer_strobe_LUT4_Z_D_TRELLIS_FF_Q``). Their rules match those names.
- A slot buffer write port goes with its antenna's banks, and a group of the read chain, with its banks, request stage, bank selects and reset copy, to its row.

Every name rule must match a cell of the netlist. A rule that matches nothing has lost its cells to a renaming, which would leave them to the follow rules, so ``flow/floorplan.py`` stops nextpnr before placement with the stale rules named, and ``flow/check_floorplan.py`` fails on them for each netlist it reads, as a stale allow entry fails the region check.

A cell goes by the cells placed by their own unit when it has such neighbours, and otherwise by neighbours that were placed by these rules. In A at commit 6d6240b, 58,786 cells of the netlist are placed by their unit, 998 by their loads and 208 by their drivers, and none is left free. Until cd999d9 the front end flattened the design despite ``-noflatten``, and abc named most cells after a neighbouring net, so that reader and timer registers named after chain registers were placed in the chain stripes. Synthesis now reads the design with ``read_slang --keep-hierarchy``, keeps it through ``synth_ecp5`` and flattens it only before writing the netlist, so every cell inside a unit carries its instance path and only the cells of ``qru_top`` itself have names taken from a net.

Budget
------

``flow/check_floorplan.py`` counts the LUT, EBR and multiplier sites of every region from the chip database through nextpnr, and takes as many flip-flop sites as LUT sites. It also fails when the multiplier columns and the hard rows that ``flow/floorplan_regions.py`` assumes are not the device's, or when two regions share a site. The demand comes from the synthesized netlists of both variants, with the rules above. A LUT4 fills one LUT site, a CCU2C two and a 16x4 distributed RAM six (four for the RAM and two for its write port). The DSP, timer and control regions must hold their cells with the later gain change (a tenth) and 15% spare, and the other regions with 15% spare. No region may need more than 65% of its EBR sites, without the spare. Each chain side must also fit its stripe, and each sub-region of the bottom band its cells with 15% spare. The sub-regions must lie inside the bottom region and share no site. With spare, the netlists of commit 2d67e3d need 2,008 (A) and 1,878 (B) of the 3,520 LUT sites of the engine sub-region, 1,392 and 1,403 of the 2,288 of the receive sub-region, and 1,218 and 1,236 of the 2,240 of the memory sub-region (the receive and corridor figures are of the sub-regions of that commit). The unit estimates of the specification are printed beside the netlist figures.

The figures below are from the netlists of commit 6d6240b. Each entry is the need with growth and spare against the sites of the region, and the last column is the share of flip-flop sites used.

======= =============== =============== ====== ====== ===== ============== =============== ====== ====== =====
Region  LUTs A          FFs A           EBRs A Mult A Use A LUTs B         FFs B           EBRs B Mult B Use B
======= =============== =============== ====== ====== ===== ============== =============== ====== ====== =====
top     4,541 / 18,720  6,135 / 18,720  37/52  0/50   33%   4,285 / 18,720 5,773 / 18,720  37/52  0/50   31%
slots   1,076 / 3,808   2,317 / 3,808   35/52  0/0    61%   1,065 / 3,808  2,351 / 3,808   35/52  0/0    62%
control 1,230 / 3,952   2,381 / 3,952   0/0    0/10   60%   1,143 / 3,952  2,283 / 3,952   0/0    0/10   58%
timer   1,061 / 2,736   1,742 / 2,736   0/0    0/8    64%   873 / 2,736    1,487 / 2,736   0/0    0/8    54%
left    1,210 / 1,872   738 / 1,872     0/0    0/4    39%   590 / 1,872    365 / 1,872     0/0    0/4    19%
right   294 / 1,472     348 / 1,472     0/0    0/0    24%   294 / 1,472    348 / 1,472     0/0    0/0    24%
bottom  5,335 / 11,960  5,304 / 11,960  0/54   0/2    44%   5,171 / 11,960 5,226 / 11,960  0/54   0/2    44%
dsp     17,963 / 39,120 28,063 / 39,120 26/50  41/82  72%   8,739 / 39,120 13,723 / 39,120 13/50  26/82  35%
======= =============== =============== ====== ====== ===== ============== =============== ====== ====== =====

Every stripe holds its chain side. The fullest are the TX stripes of A (3,412 flip-flop sites against 4,344 to 4,712, up to 79%), and the first TX stripe of A has 7 multiplier sites for the 6 its side needs. The fullest shell regions are the timer of A, at 64% of its flip-flop sites, and the slot band, at 61% in A and 62% in B in 4 logic rows. In the slot band the heap placer's strict legaliser gives up on a flip-flop there after its default 10,000 attempts, so the floorplanned flow runs it without that limit (``runs/floorplan-2.md``).

The DSP region cannot hold the chains of the unit estimates. These give 100 multipliers for A and 92 for B, 127 and 117 with the gain change and the spare (100 x 1.10 x 1.15 = 126.5), against 82 multiplier sites in the DSP region, and 41,492 LUT sites for A against 39,120. The 127 multipliers are 81% of the 156 on the die, so no DSP region that leaves multiplier row 10 to the top band can hold them, and the top band needs row 22 for the slot buffer. The synthesized chains use 32 multipliers in A and 20 in B, because they time-share each multiplier between taps, and the region holds chains of up to 64 multipliers (82 / 1.265). The estimates also do not fit the top band's EBRs (56 against 52) or the timer's and the control region's tables (no EBR sites).

The ADC strip takes nine columns of the top band in rows 2 to 19, five since every converter has a tracker of its own (Clocks chapter, ADC tracking) and four since the training controller and the trackers register their window checks and reach steps. The ADC receiver of A needs 2,631 LUT sites with growth and spare on the netlist of 3424420 (``make synth VARIANT=A``, then ``flow/check_floorplan.py``), against 2,522 at release 1.4. The strip had 2,552 LUT sites and now has 3,096, which leaves it 85% full. At 99% the worst conv endpoints of release 1.4 (A seed 4) were in the training controller, with 81% of their delay in routing. Rows 20 and 21 of those columns stay in the top band for the write stages of EBR row 22. The strip also holds the unit estimate of 1,955 LUT sites.

With ``--before-review`` the check judges the plan from before the design review, with the slot buffers, the packet engine and the timer in the top band, on its own unit estimates. It must fail, and it does: the top band needs 83 EBRs against 52, the ADC strip 2,875 LUT sites against 352 and the DSP region 127 multipliers against 104. The plan that the review of the floorplan rejected, with 72 EBR sites for the top region in rows 22 and 46, fails the EBR row limit (62 EBRs against 46).

Flip-flops are also counted by control set. In a logic tile of the ECP5 all eight flip-flops must share the clock net, the LSR net, the inversion of both and the set/reset mode, and the two flip-flops of a slice must also share the CE net (the tile rules of nextpnr-ecp5 0.11). The check packs each region's flip-flops by these rules, two per slice of a CE set and four slices per tile of a clock and LSR set, and fails a region whose flip-flops need more than 60% of its logic tiles. The count is a lower bound, since it ignores the LUTs that must sit beside their flip-flops. The limit lies between the fullest region that placed cleanly and the first that churned in the heap placer's strict legaliser at release 1.1: B's control region at 57%, A's control region at 66% and A's TX stripes at 62 to 70% by this count. Each check run also plants 297 control sets of one flip-flop in the control region and fails unless they are caught.

On the netlists of commit a1261c9, ten regions of A were above the limit: the control region (326 of 494 tiles, 66%), the timer (67%), the four RX stripes (66 to 72%) and the TX stripes of chains 1 to 3 (62 to 70%), so the DSP region as a whole (66%). All four A seeds of that commit placed within the release run all the same (``runs/release-a1261c9.md``). The register file and the timer then dropped flip-flops that held copies of values kept elsewhere (``runs/control-timer-flip-flops.md``), and the interpolators their pair rotators (DSP chains chapter, Reset and flip-flop budget). On the netlists of 4ca7c47 the control region needs 293 tiles (59%), the timer 193 (56%) and each TX stripe of A 314 (46 to 57%). The four RX stripes of A, at 435 tiles (67 to 72%), and through them the DSP region (2,984 of 4,890 tiles, 61%) remain above the limit and are listed as known misses, because their 3,351 flip-flops alone fill 419 tiles. Every region of B is within it, the control region at 51%. The figures of a1261c9 are in ``runs/budget-control-sets.md``. Without its read stages, though, the register file's read word became one cone of about 900 LUTs, which the placer packed into a few tiles and where router1 and router2 both stopped on A seed 3 of release 1.3 (``runs/congestion-bb8a5d2.md``). The stages were put back at 34b6060, and the control region took three columns from the DSP region to hold their 237 flip-flops, so it needs 323 of 551 tiles (59%) in A. The DSP region of A then needs 2,984 of 4,833 tiles (62%) and chain 3's RX stripe 435 of 600 (72%).

A region above the limit is a known miss only at the figure that ``tests/known_misses.txt`` gives it. The line holds the tiles the region needs, the tiles it has and their share, in front of the reason (``floorplan tiles-A-chain0_rx 435/600 72%``). The check fails a listed region again when it needs more tiles than its figure or has fewer tiles, because a stripe that loses columns to its neighbour is as crowded as one that gains flip-flops. A region that needs fewer tiles or has more is reported with its new figure and not failed, and its line can then be lowered. A floorplan line without a readable figure, with a share that does not follow from its two counts, listed twice, or naming a region that its variant does not have fails the check. The figures listed are those of the netlists of 34b6060, from ``python3 flow/check_floorplan.py`` on both variants. When a change moves them, the failure prints the new figure, which replaces the old one in the line if the growth is accepted. ``--known-misses FILE`` reads another list.

Clusters
--------

The packer of nextpnr 0.11.1 ties cells together in clusters that are placed as one: a flip-flop with the logic cell that drives its DI input, the logic cells of a carry chain, the two to eight logic cells of a LUT5 to LUT7, and the cells of a distributed RAM. Every member of a cluster must lie in the same region, or the cluster cannot be placed (``runs/floorplan-a.md``). The Python API does not show the clusters, so ``flow/floorplan.py`` rebuilds them from the connections that only a cluster uses: DI from F, FCI from FCO, F1 from F, FXA and FXB from OFX, the write port of a RAM, and the name of a RAM's blocking cells. Variant A has 9,245 clusters with 32,781 cells.

Every member of a cluster then gets one region. Yosys names a logic cell after one of its nets, which often belongs to a neighbouring unit, while a flip-flop keeps its register's name. A cluster with flip-flops therefore goes where its flip-flops go. One without flip-flops takes the region of its root (the head of a carry chain, the first cell of a RAM, otherwise the logic cell with the most cluster inputs), and a root that the packer made (a carry feed-in) takes the region that most of the other members have. In A this moves 21 logic cells and no flip-flop.

IQ loop
-------

Each chain's IQ loop runs from the gain stage of its TX chain to its loop buffer and RX gate (DSP chains chapter, IQ loop). The two stripes of a chain lie 52 to 60 columns apart, centre to centre, and each spans rows 24 to 81 on both sides of the slot band, so a single hop between them could be 124 to 145 tiles long (columns plus rows), against half the die at 63. The loop is therefore registered at both ends of every region crossing and has a middle stage in the slot band, which every stripe touches, half way between the stripes of its chain.

- The TX end is the gain stage's output registers with the kept slot bits, in the TX stripe. They drive the middle stage with no logic between.
- The middle stage (``chain[a].loop_buffer.middle``, 36 flip-flops in two control sets) goes to the slots region by name. The rule that moves a flip-flop whose every connection lies in other regions leaves it there. ``flow/slot_band.py`` fixes it on whole logic tiles of rows 44 and 45, three columns centred on the column half way between the centres of the chain's two stripes, and starts each control set on the first flip-flop of a slice, because a slice has one clock enable.
- The RX end is the write port of the loop buffer's block RAM, which counts as a register end, with the rest of ``chain[a].loop_buffer`` in the RX stripe beside the gate.

======= ===== ================= ================= ===================
Variant Chain RX stripe centre  TX stripe centre  Middle stage columns
======= ===== ================= ================= ===================
A       0     13.5              66.0              38 to 40
A       1     25.5              81.0              52 to 54
A       2     38.0              94.0              64 to 66
A       3     50.5              110.5             79 to 81
B       0     19.5              72.0              44 to 46
B       1     44.0              104.0             72 to 74
======= ===== ================= ================= ===================

Each hop then covers about half the distance between the stripes, plus the rows between the band and the cells at its ends. Whether a hop still passes half the die depends on where the placer puts the gain stage and the read side inside their stripes, which only a placed run shows. The region crossing check, which measures between region centres, lists the loop of chain 3 of A as a long hop (68 tiles from its TX stripe to the centre of the slot band).

The loop is paid for inside the regions that it uses. Each RX stripe gives up the plain copies of the RX slot number and NCO frequency that ``qru_top`` kept beside the chain (47 flip-flops without reset). The gate and the NCO load both values straight into registers of their own at the boundary, and the timer's bus holds them from the cycle before that boundary to the next handover, so the registers take the same values as before. The 24 flip-flops of the buffer's read side take their place. The TX stripes grow by 7 flip-flops each, and the slot band takes the middle stages within its headroom. No known miss grows. The merged netlists of 068d4d2, with one direction per slot and the converter changes of the same release, give the same tiles for the RX stripes and the DSP region, and the listed figures of ``tests/known_misses.txt`` were lowered to them.

================ ================== ================== ================== ==================
Region           A before           A after            B before           B after
================ ================== ================== ================== ==================
each RX stripe   435 (72%, 67%)     432 (72%, 66%)     422 (35%, 34%)     420 (35%, 34%)
each TX stripe   317                318                308                309
DSP region       2,996 of 4,833     2,985 of 4,833     1,455 of 4,833     1,452 of 4,833
slots            259 of 476 (54%)   278 of 476 (58%)   260 of 476 (55%)   270 of 476 (57%)
timer            181 of 342         182 of 342         150 of 342         151 of 342
================ ================== ================== ================== ==================

The table gives the tiles that the flip-flops need packed by control set, from ``python3 flow/check_floorplan.py`` on the synthesized netlists of b943f99 and dcd0d43. The brackets give the share in a stripe of 600 and of 650 tiles in A, and of 1,200 and 1,250 tiles in B. Every region keeps its EBR and multiplier budget with growth and spare, and the region crossing check finds no unregistered crossing on either netlist.

B seed 1 was placed and routed on the netlists of dcd0d43 (``make pnr VARIANT=B SEED=1``, 7 minutes). The placer kept the fixed sites, every clock met (conv at 162.58 MHz), hold and the listed crossings passed, and every cell lay in its region. ``python3 flow/long_hops.py build/B/seed1 --through loop --slack 1.0`` finds three connections of the loop longer than half the die, from the middle stage of chain 0 to its buffer (share 0.504, 4.53 ns of slack), and 19 from the buffer of chain 0 in row 70 to the gate above the band in the same stripe (share 0.540, 3.89 ns of slack). In the release run of 65ed5ed every seed of both variants closed with the loop in place. The loop group of the path reports has a worst slack of 2.73 to 3.27 ns in A and 2.71 to 3.60 ns in B, with 7 to 158 of its connections over half the die per seed (``runs/release-65ed5ed.md``, Long hops by seed). Where those connections run was not listed for this run. In the release run of e226d7c they all ran inside one RX stripe, from the loop buffer in row 70 to the RX gate above the band (``runs/long-hops.md``).

Placement check
---------------

``flow/dump_placement.py`` writes every placed cell with its location, the region that ``flow/floorplan.py`` gave it and the rule that chose it, and ``flow/floorplan.py`` writes the regions in force to ``regions.json`` beside it. ``flow/check_placement.py`` fails unless:

- the shell regions do not depend on the number of antennas, every stripe lies inside the DSP region, and no two regions overlap;
- every run given has a ``regions.json`` whose shell regions are those of ``flow/floorplan_regions.py``, and all runs given used the same ones;
- every cell lies in the region it was given, every flip-flop, RAM and multiplier given a region by its name has its unit's region, and none of them was left without one.

The cells given a region by the other rules are counted in its output. A cell held to a sub-region by its unit is recorded with the rule ``subregion``, a cell that follows others into the bottom region keeps its rule, and both are judged against the rectangles of their sub-region in ``regions.json``.

Region crossings
----------------

Every signal that passes between two regions must leave a register and enter registers with no logic on the way, and each region must take its resets from its own registered copy. ``flow/check_region_crossings.py`` checks this on the synthesized netlists, before place and route. A cell is judged in the region where the floorplan will place it. The check gives every cell its region by the cell rules above and then by the clusters that ``flow/floorplan.py`` rebuilds, which it derives from the synthesized netlist: a carry chain, and a logic cell whose only load is the DI input of a flip-flop. I/O cells, PLLs, clock dividers and the ports of ``qru_top`` form one more region, ``pins``.

Every connection between two regions, except one into a clock pin, is judged by its two ends.

====== ============================================================== ========================================================
End    Register                                                       Logic
====== ============================================================== ========================================================
driver flip-flop, IDDR, EBR with its output register, multiplier with LUT, carry, distributed RAM read, EBR without its output
       its output or pipeline register                                register, multiplier without them, pad, PLL, delay cell
load   flip-flop DI, M, CE and LSR, every EBR input, distributed RAM  LUT, carry, distributed RAM read address, multiplier
       write port, multiplier input with its input register, I/O cell input without its input register
====== ============================================================== ========================================================

A net into CE or LSR ends at the flip-flop and counts as a register input. A register that drives the LSR or RST pins of cells in another region breaks the rule for resets.

========================== ======================= =======================================
Rule                       Driver                  Load
========================== ======================= =======================================
logic before the crossing  logic                   register
logic after the crossing   register                logic
logic on both sides        logic                   logic
reset from another region  register                LSR or RST, both ends outside ``pins``
========================== ======================= =======================================

A registered connection between two regions whose centres lie more than 63 tiles apart (columns plus rows, half the width of the die) is listed as a long hop. Long hops are warnings, because whether a register stage sits in the middle can only be judged after placement.

``flow/region_crossings_allow.csv`` lists the connections that are allowed, each with its rule, a pattern on the signal name, patterns on the driving and loading cells and a reason. A cell pattern is a cell name, ``type:`` and a cell type, a source location (any pattern containing ``.sv:``, matched against the location that Yosys keeps), or ``crossing:`` and the name of a row of ``flow/crossings.csv``, whose instance pattern is then used. The entries are the first stages of the reset and two-flop synchronizers of ``flow/crossings.csv``, the first write stage and first read group of EBR row 46, which are that row's reset copies, the board reset and PLL locks ahead of the reset synchronizers, the delay controls of the ADC lanes and the PHY reset pin. An entry without a reason is an error, and an entry that matches nothing in the netlists checked fails the check.

The report (``--report``) groups the findings by signal, with the suffixes that Yosys appends to derived names removed, and by unit and region at each end. Each group gives its nets, its loads, the RTL file and line of the cells at both ends and an example. A region given by a follow rule is marked, for example ``top, by loads``. A table by signal leads the report, and the allowed connections and the long hops follow the findings. The check exits with 1 on any finding that is not allowed or a stale entry, and with 2 when it cannot read its inputs.

``--self-test`` builds small netlists and plants every kind of fault in them (16 cases). ``--plant`` rewires one registered crossing of each real netlist through a new LUT and fails unless the check then finds it. CI runs the self-test as the ``region-crossings-test`` suite of ``flow/run_tests.py``, and ``flow/ci.sh`` runs the check with ``--plant`` on both netlists after synthesis and writes ``build/region-crossings.md``. The check takes about 10 s per variant, and under 30 s for both with the planted crossing. A finding fails CI unless its variant is listed in ``tests/known_misses.txt``, and a missed planted crossing, a stale entry or a check that cannot run always fails it. The release runs the check as a judged row.

The check found these groups and nets on the first netlists with instance paths (commit cd999d9). It finds none from commit 9184159 on (``runs/region-crossings.md``), and none on the netlists of 6d6240b with the planted crossing caught in both.

========================== ========= ======= ========= ======= ========= =========
Rule                       Groups A  Nets A  Groups B  Nets B  9184159 A 9184159 B
========================== ========= ======= ========= ======= ========= =========
logic on both sides        15        23      9         16      0         0
logic before the crossing  16        16      12        12      0         0
logic after the crossing   47        226     39        216     0         0
reset from another region  9         9       9         9       0         0
all                        87        274     69        253     0         0
========================== ========= ======= ========= ======= ========= =========

Results
-------

The release run of release 1.5 (commit e226d7c, ``runs/release-e226d7c.md``, 92 minutes) placed, routed and closed every seed of both variants with router1 and packed every bitstream, with the loop's middle stages, the fixed sites of the RX strobe copies, the prefetch FIFOs and the TX sine tables, and the ADC strip four columns wider. No endpoint of any seed is under a tenth of its period. A's heap placement took 431 to 576 s and its routing 255 to 314 s. In 22 of A's 62 heap iterations one region took over half of the legaliser calls, 18 of them the control region (``runs/legaliser-calls-e226d7c.md``).

=================== ======= ======= ======= =======
sys (MHz)           seed 1  seed 2  seed 3  seed 4
=================== ======= ======= ======= =======
A                   150.58  156.72  150.35  165.76
B                   152.53  160.49  161.11  155.93
=================== ======= ======= ======= =======

=================== ======= ======= ======= =======
conv (MHz)          seed 1  seed 2  seed 3  seed 4
=================== ======= ======= ======= =======
A                   161.21  149.41  164.77  162.39
B                   165.56  171.17  166.20  174.13
=================== ======= ======= ======= =======

The release run of release 1.4 (commit 3dd0fe9, ``runs/release-3dd0fe9.md``, 64 minutes) placed, routed and closed every seed of both variants with router1, and packed every bitstream. A's heap placement took 280 to 687 s and its routing 186 to 391 s. The read stages of the register file and the wider control region took out the congestion that stopped A seed 3 in release 1.3 (``runs/congestion-bb8a5d2.md``).

=================== ======= ======= ======= =======
sys (MHz)           seed 1  seed 2  seed 3  seed 4
=================== ======= ======= ======= =======
A                   165.40  163.53  136.41  157.41
B                   157.11  145.45  152.74  160.00
=================== ======= ======= ======= =======

=================== ======= ======= ======= =======
conv (MHz)          seed 1  seed 2  seed 3  seed 4
=================== ======= ======= ======= =======
A                   141.42  144.93  139.45  130.94
B                   168.04  162.39  154.08  162.00
=================== ======= ======= ======= =======

The release run of release 1.3 (commit bb8a5d2, ``runs/release-bb8a5d2.md``, 79 minutes) placed every seed of both variants and routed every seed but A seed 3. Every routed seed met every clock, passed hold with the assumed skew and derate, every listed crossing and the region check, and packed. A seed 3 placed in 760 s of heap placement, but router1 and router2 each reached the 30-minute route limit with wires overused (about 44,800 and 1,566). The heap placement of A took 569 to 993 s, after the flip-flops dropped in the register file, the timer and the TX chains (``runs/legaliser-calls-bb8a5d2.md``).

=================== ======= ======= ======= =======
sys (MHz)           seed 1  seed 2  seed 3  seed 4
=================== ======= ======= ======= =======
A                   156.84  149.39  -       159.87
B                   162.89  158.30  150.06  152.74
=================== ======= ======= ======= =======

=================== ======= ======= ======= =======
conv (MHz)          seed 1  seed 2  seed 3  seed 4
=================== ======= ======= ======= =======
A                   139.37  141.40  -       136.02
B                   149.54  166.97  144.97  141.16
=================== ======= ======= ======= =======

The release run of release 1.1 (commit b7b0978, ``runs/release-b7b0978.md``) placed and routed every B seed and A seeds 1, 2 and 4 within its limit. B met every clock on all four seeds and packed every bitstream. A met every clock on seeds 1 and 2 and packed them, and seed 4 missed sys at 122.43 MHz, on the carry chain of the slot counter totals. A seed 3 was still in its eleventh heap iteration after 111 minutes and was stopped by hand, unrouted, because at its pace the legaliser would reach its limit only after the run's limit; its extra calls went to the control region's small control sets (``runs/slot-band-legaliser.md``). On every routed seed hold passed with the assumed skew and derate (smallest margin 0.074 ns), every listed crossing passed and every cell lay in its region. The heap placement took 482 to 596 s for B and 1,216 to 1,816 s for A's placed seeds, after the fixed sites of the slot band and of the crossings between the register file and the timer, and the bottom region's changes (``runs/slot-band-legaliser.md``).

=================== ======= ======= ======= =======
sys (MHz)           seed 1  seed 2  seed 3  seed 4
=================== ======= ======= ======= =======
A                   150.17  142.01  -       122.43
B                   155.11  158.00  150.20  153.68
=================== ======= ======= ======= =======

=================== ======= ======= ======= =======
conv (MHz)          seed 1  seed 2  seed 3  seed 4
=================== ======= ======= ======= =======
A                   138.58  142.47  -       146.54
B                   145.26  151.91  162.58  164.42
=================== ======= ======= ======= =======

In the release run of release 1.0 (commit d56af60, ``runs/release-d56af60.md``) B met every clock on seed 3 only (sys 124.02, 120.19, 129.94 and 116.82 MHz on seeds 1 to 4), and no A seed was placed within its two-hour limit.
