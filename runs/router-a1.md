# A seed 1 of d56af60: placement time and the router1 stall

At release 1.0 no A seed was placed within the two-hour limit, and A seed 1, run again without a limit, left the placer after 24 iterations and was still in router1 hours later, its time per 1,000 iterations risen from 4 s to 270 s. Its placement was repeated from the release clone with the same netlist, constraints and seed (`--no-route --write`, with `--verbose` for the placer's time per cell type), and the placed netlist was then routed alone (`--no-pack --no-place`). The placement is the same as in the release: every heap iteration gives the same legal wirelength (547,436 at iteration 24 in both runs).

## Placement time

```
Info: HeAP Placer Time: 9149.48s
Info:   of which solving equations: 144.26s
Info:   of which spreading cells: 32.23s
Info:   of which strict legalisation: 8938.92s
Info:      MULT18X18D 0.473s
Info:      DP16KD 1.217s
Info:      TRELLIS_FF 8708.374s
Info:      TRELLIS_COMB 87.238s
```

Almost all of the time goes to legalising flip-flops. An ECP5 logic tile holds 8 flip-flops, which must share one clock and one LSR net, and the two flip-flops of a slice share one CE. A flip-flop can therefore only go into a tile that has no flip-flop yet or one of its own control set. The table counts this from the synthesized netlist and the placement of A seed 2 (d56af60, A-long run): the tiles of each region, how many hold flip-flops, and the tiles that its control sets would need if each set filled its tiles.

| Region | Tiles | Tiles with flip-flops | Flip-flop sites used | Control sets (under 8 flip-flops) | Tiles needed, packed |
|---|---|---|---|---|---|
| chain0_tx | 572 | 484 (85%) | 59% | 27 (12) | 352 (62%) |
| chain1_tx | 550 | 503 (91%) | 61% | 27 (12) | 352 (64%) |
| chain2_tx | 543 | 504 (93%) | 62% | 27 (12) | 352 (65%) |
| chain3_tx | 589 | 528 (90%) | 57% | 27 (12) | 352 (60%) |
| chain0_rx | 650 | 484 (74%) | 55% | 17 (8) | 365 (56%) |
| timer | 342 | 317 (93%) | 50% | 13 (5) | 178 (52%) |
| control | 494 | 414 (84%) | 48% | 17 (10) | 244 (49%) |

The TX stripes are the tightest: about 60% of their flip-flop sites are used, but the placer spreads them over 85 to 93% of the tiles, so a flip-flop of another control set finds few tiles open and the legaliser's random search takes long. Most of the small control sets in a chain are not resets at all. Synthesis maps a synchronous clear of a few registers (each halfband lane's rotator, 19 flip-flops; its correction and position registers, 1 to 13) onto the LSR pin with a logic net, so each becomes a control set of its own in every chain.

Two causes follow, and two fixes. The stripes are now shared by the chains' flip-flop need (10 parts rx to 9 tx, from 4,164 and 3,734 flip-flops with growth and spare in A with the gain and power change) instead of 4 to 3, which had left the TX stripes the tightest. The logic-driven clears are to be kept off LSR, which was not done in this round (README, Known issues). Whether the new shares shorten the placement has not yet been measured.

## Router1

Routed alone, the placed netlist gave these results. The first two runs had no clock targets, because a netlist loaded without packing loses the targets that the packer derives from the PLLs. The third had them, named as the placer timed them.

| Router | Clock targets | Result | Time |
|---|---|---|---|
| router1 | none (12 MHz) | routed, sys 132.03, conv 143.53 MHz | 840 s, slowing to 138 s per 1,000 iterations near the end |
| router2 | none (12 MHz) | routed, no overuse at iteration 45 | 193 s |
| router2 | as placed | routed, no overuse at iteration 52, sys 114.16, conv 120.38 MHz (both missed) | 175 s |
| router1 (release) | as placed | still routing after 39 min, 270 s per 1,000 iterations | stopped |

router2's heatmaps show no hot spot. The overuse at iteration 5 (9,397) is spread over the DSP region and the top band, the largest single tiles hold 24 to 26, and by iteration 20 only 90 remain. router1 with timing targets rips up the same critical arcs again and again on a placement whose estimate misses sys and conv by a quarter (92.60 and 95.23 MHz), while without targets it finishes. The stall is therefore the timing-driven rip-up of router1 on a poor placement, not a congested area.

## Fix

`flow/pnr.sh` now places and routes in two runs of nextpnr. The placed netlist is routed with router1, and a router1 run that passes `ROUTE_LIMIT` seconds (30 minutes unless set) is replaced by router2 on the same placement, so the placement time is not spent again. The route run constrains the clocks by the names and targets that the placer timed (`flow/route_clocks.py`), and the flow fails unless the routed report times every placed clock against the same target.

The check was seen to fail on a bad input: given the log of the router2 run without clock targets, `route_clocks.py --check` names all six clocks as routed against 12 MHz and exits 1, and on the run with the targets it passes. The two-run flow was tried on the placed netlist of A seed 1 with `ROUTE_LIMIT=400`: router1 was stopped at 400 s, router2 routed in 165 s plus router1's legality pass, the check passed, sys reached 109.63 and conv 122.23 MHz (both missed, as the placement estimate said), and `report_pnr.py` and `report_paths.py` read the outputs. No full run of the two-run flow had been made when this was written.
