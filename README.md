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

On the current RTL both levels gave SIGNOFF PASS in `build/`: the
partition on run 23 and the top on run 24 (`runs/second_pass.rst`), and the
project's own checks all passed on them. The design counts as signed off
once one `make signoff` from a clean checkout gives the same, and that run
has not yet been made on this commit, so release 1.0 is not made either.
The RTL had changed after the freeze for two review cases (design review S5
and S6): link down discards the port's TLPs with their credits returned and
reports each discarded non-posted request on `sw<n>_np_discard`, and the
ingress drops beats outside a TLP (`runs/rtl_freeze.rst`). `signoff run
--release` gave SIGNOFF PASS at both levels on runs 23 and 24. Power and
IR drop rest on the SRAMs' estimated power, and paths through the SRAMs on
their typical-only timing view, so those figures are estimates. The
partition outline is frozen at 126.576 x 82.080 um and the die at
323.244 x 171.450 um, both goals of the locked limits.

![Routed top: four partitions around the spine](runs/pictures/lpm_top_run24_routed.png)

## Targets and results

Each figure names the run and the commit that gave it; flow runs are
recorded in `runs/`. Runs 23 and 24 were built from the flow inputs of
commit ec9c5de, which the stages kept from run 22 share.
Bench figures come from the `signoff run` of each level. Figures that rest
on the SRAMs' typical-only view are estimates.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup WNS >= 0 | partition +23.5 ps, top +65.2 ps (partition by its views), flat +23.5 ps | runs 23, 24 | ec9c5de |
| Hold at FF | >= 0 | partition +3.1 ps, top +4.2 ps, flat +3.5 ps | runs 23, 24 | ec9c5de |
| Sustained egress per port | >= 126 Gb/s | 127.89 Gb/s | bench, test=workload | ec9c5de |
| Wake: TLP to exit request | <= 6 cycles | 2 | bench, test=power | ec9c5de |
| Port exit to upstream exit request | <= 5 cycles | 3 | bench, test=power | ec9c5de |
| Partition outline | <= 10,390 um2 | 10,389 um2 (126.576 x 82.080 um) | run 23 | ec9c5de |
| Top outline | <= 55,421 um2 | 55,420 um2 (323.244 x 171.450 um) | run 24 | ec9c5de |
| Partition utilization | 56% | 56.22% after global placement, 63.15% routed | runs 22, 23 | 0036001, ec9c5de |
| Plain channels | <= 10 um | 5.016 um pair, 5.040 and 5.028 um port-buffer | run 7 | 3e5fca1 |
| SLVT share | <= 32% of cells | 13.25% partition, 9.79% top, 12.86% assembled (routed) | runs 23, 24 | ec9c5de |
| Partition cells at ORDER_ENTRIES = 32 | about 22,000 | 22,019 without buffers and ties; 30,914 routed | run 23 | ec9c5de |
| Clock tap spread, SS and FF | <= 20 ps | 2.3 ps SS, 1.4 ps FF | run 24 | ec9c5de |
| Clock insertion | <= 595 ps | 460.9 ps SS, 269.3 ps FF | run 24 | ec9c5de |
| Skew across the hierarchy | <= 100 ps | 61.6 ps SS, 35.5 ps FF | run 24 | ec9c5de |
| Hold buffers | < 10% of cell area | top 6.4%, partition 4.9% | runs 23, 24 | ec9c5de |
| Static IR drop | <= 3% per rail (0.5% + 2.5%) | partition 0.451% VSS, 0.366% VDD; top 1.951% VSS, 1.648% VDD (estimates) | runs 23, 24 | ec9c5de |
| Power, TT, workload | estimate | 117.6 mW top, 26.98 mW a partition (estimates) | runs 23, 24 | ec9c5de |
| Slew at SS | <= 320 ps | partition 298.9 ps worst, top 285.3 ps worst | runs 23, 24 | ec9c5de |
| Mutants | sign-off bars: 85% all, 70% control | partition 30 of 30, 20 of 20; top 27 of 30, 20 of 20 | runs 23, 24 | ec9c5de |
| Coverage | sign-off bar: 90% lines and branches | partition 100%, 100%; top 100%, 99.71% | runs 23, 24 | ec9c5de |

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
| `make port-gds port-views` | the routed partition (with a reroute stage in rounds for nets left in router violations, a threshold-voltage ECO and a slew-buffer ECO with its own reroute), its GDS, LEF and a Liberty model per corner |
| `make handoff RUN=N` | the chip hand-off views, standalone constraints (checked port by port against the project's), pin orders and flat timing from the final databases, with a manifest; last run on runs 23 and 24 |
| `make top-gds` | the top on the routed partition, with the H-tree, to GDS, netlist and SPEF |
| `make signoff` | every level from the sources to GDS and both pin orders, then `signoff` on both levels (which holds the committed pin orders in `doc/pins/` to the built ones) and the project's own checks (scan shift, flat timing with its worst-path excerpt, SLVT share, floorplan, clock figures, four-state reset) |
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
