# Floorplanned placement of variant A

The floorplan (`flow/floorplan.py` with the regions of `flow/floorplan_regions.py`) was tried on the netlists of runs 2, 3 and 7 with nextpnr 0.11.1, each time on seed 1 with router2.

| Attempt | Placer | Constrained cells | Result |
|---|---|---|---|
| 1 | static | every unit cell including flip-flops | hung in "Strict legalising 32,919 cells" for over 15 min, stopped |
| 2 | heap | same | `Unable to find legal placement for cell '$nextpnr_CCU2C_328$CCU2_COMB0'` after 10,001 attempts |
| 3 | heap | carry chains take their operands' region | same error for `$nextpnr_CCU2C_270` |
| 4 | heap | logic cells and hard blocks, flip-flops free | analytical placement done (HPWL 425,000 legal), simulated-annealing refinement still at its first iteration after 10 min, stopped |
| 5 | static | as 4, plus one stripe per chain | legalised (HPWL 409,000 against 220,000 unconstrained), refinement still at its first iteration after 10 min, stopped |
| 6 | heap | every unit cell including flip-flops, every packer cluster in the region of its root, one stripe per chain | legalised (HeAP 520 s, of which 289 s strict legalisation, legal HPWL 460,150), refinement still at its first iteration after 36 min, stopped |

Attempts 2 and 3 failed because the packer clusters a carry chain with the flip-flops it drives. A flip-flop constrained to a unit's region inside a cluster whose root has no region, or another one, makes the whole cluster unplaceable. Leaving flip-flops free fixed legalisation, but the annealer then stalls, and the regions double the wire length, because the connections between the top band (MACs, timer, registers) and the DSP region and the bottom band cross the die.

Attempt 6 (netlist of the working tree after commit 56123e8, placement only) rebuilt the packer's clusters from the netlist and gave every member its root's region, which fixed legalisation with flip-flops constrained. The annealer still stalled on these regions, while it ran normally on the revised regions of `runs/floorplan-2.md`.

After attempt 5 the full-size flow placed without regions (`flow/pnr.sh`), and `FLOORPLAN=1` kept the regions available. The floorplan budget check ran on every synthesized netlist, and placement in the planned regions was listed as not met in the README.
