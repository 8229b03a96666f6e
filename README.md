# Monocacy-LPM

Monocacy-LPM is the downstream side of a PCIe Gen5 fanout switch: the TLP hold
queues and the link power manager of four x4 downstream ports, in ASAP7 at
1.0 GHz. Each port takes routed TLPs from the switch core on a 128-bit stream,
holds them in posted, non-posted and completion queues in eight SRAMs,
releases them in PCIe order against the link partner's credits, and manages
L0s, L1 and L1.2 with its pair partner. One partition (`lpm_port`) is placed
four times as two mirrored pairs around a spine that fans out the streams,
reports power state and latency tolerance upstream and holds the AHB-Lite
register file.

The design is not signed off on its current RTL. Both levels had SIGNOFF
PASS from `signoff run` on the RTL before the change below: the partition
on run 19 and the top on run 20 (`runs/full_pass.rst`), and again in
`make signoff` from a clean checkout of commit a8871f8. The RTL then changed
after the freeze for two review cases (design review S5 and S6): link down
now discards the port's TLPs with their credits returned and reports each
discarded non-posted request on `sw<n>_np_discard`, and the ingress drops
beats outside a TLP (`runs/rtl_freeze.rst`). The partition has been rebuilt
on it to routing (runs 21 and 22, `runs/closure.rst`), and the top has not.
What is open stands in `signoff/pending`. Power and IR drop rest on the
SRAMs' estimated power, and paths through the SRAMs on their typical-only
timing view, so those figures are estimates. The partition outline is
frozen at 126.576 x 82.080 um and the die at 323.244 x 171.450 um, both
goals of the locked limits.

![Routed top: four partitions around the spine](runs/pictures/lpm_top_routed.png)

## Targets and results

Each figure names the run and the commit that gave it; flow runs are
recorded in `runs/`. Flow figures of runs 19 and 20 are of the RTL before the
link-down change
(`runs/index.rst`), bench figures come from `signoff run signoff/lpm_top.toml
--only lock,design,bench,mutants`. Figures after placement use ideal clocks.
Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup WNS >= 0 | partition +20.5 ps, top +83.5 ps (partition by its views), flat +20.5 ps | runs 19, 20 | e653d10 |
| Hold at FF | >= 0 | partition +5.1 ps, top +5.9 ps, flat +5.7 ps | runs 19, 20 | e653d10 |
| Sustained egress per port | >= 126 Gb/s | 127.89 Gb/s | bench, test=workload | 5dfeff9 |
| Wake: TLP to exit request | <= 6 cycles | 2 | bench, test=power | 5dfeff9 |
| Port exit to upstream exit request | <= 5 cycles | 3 | bench, test=power | 5dfeff9 |
| Partition utilization | 56% | 55.99% after global placement, 62.97% routed; 56.22% after global placement on the changed RTL | runs 5, 19, 22 | 7a3fca4, e653d10, 0036001 |
| Plain channels | <= 10 um | 5.016 um pair, 5.040 and 5.028 um port-buffer | run 7 | 3e5fca1 |
| SLVT share | <= 32% of cells | 14.57% partition, 9.33% top, 14.00% assembled (routed) | runs 19, 20 | e653d10 |
| Partition cells at ORDER_ENTRIES = 32 | about 22,000 | 21,857 without buffers and ties; 30,888 routed | runs 2, 19 | 7a3fca4, e653d10 |
| Clock tap spread, SS and FF | <= 20 ps | 0.6 ps SS, 0.6 ps FF | run 20 | e653d10 |
| Clock insertion | <= 595 ps | 453.7 ps SS, 272.9 ps FF | run 20 | e653d10 |
| Skew across the hierarchy | <= 100 ps | 55.6 ps SS, 42.6 ps FF | run 20 | e653d10 |
| Hold buffers | < 10% of cell area | top 6.3%, partition 5.3% | run 20 | e653d10 |
| Static IR drop | <= 3% per rail (0.5% + 2.5%) | partition 0.457% VSS, 0.365% VDD; top 1.946% VSS, 1.643% VDD (estimates) | runs 19, 20 | e653d10 |
| Slew at SS | <= 320 ps | partition 318.8 ps worst, top 263.6 ps worst | runs 19, 20 | e653d10 |
| Mutants | 26 of 30, 14 of 20 | partition 30 of 30, 20 of 20; top 27 of 30, 20 of 20 | bench | 5dfeff9 |

## Use

The test command, as continuous integration runs it:

    make test

Continuous integration runs the bench, mutants and coverage through
`signoff`, the four-state reset check, both levels through placement (the
top on the placed partition's abstract), `signoff --early` on both placed
levels and the floorplan and scan check.

| Target | What it builds or runs |
|---|---|
| `make port-place`, `make top-place` | each level through placement |
| `make port-gds port-views` | the routed partition (with a reroute stage for nets left in router violations and a threshold-voltage ECO), its GDS, LEF and a Liberty model per corner |
| `make handoff RUN=N` | the chip hand-off views, standalone constraints, pin orders and flat timing from the final databases, with a manifest; so far run only on copies of runs 19 and 20 |
| `make top-gds` | the top on the routed partition, with the H-tree, to GDS, netlist and SPEF |
| `make signoff` | every level from the sources to GDS, then `signoff` on both levels and the project's own checks (scan shift, flat timing with its worst-path excerpt, SLVT share, floorplan, clock figures, four-state reset) |
| `make model` | the Murphi models of the release order and their broken variants |

The build folder is `build/`. Stages are redone when their inputs' content
changes. `THREADS` (default 8) sets the tools' thread count, and the routed
runs in `runs/` were made at 8. A change of `THREADS` redoes every stage
from synthesis, since placement and routing differ with the thread count.
Continuous integration places at four.

## Tools

The project needs the tools below, all installed on the build machine:
Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`), and the sign-off command `signoff`, whose
verdict is the project's sign-off. The ASAP7 kit is taken from the
OpenROAD-flow-scripts platform folder (`$FLOW_HOME/platforms/asap7`).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file |
| sim/ | simulation models of the SRAM macros |
| tb/ | testbench and reference model |
| model/ | Murphi models of the release ordering |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks and build helpers |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
