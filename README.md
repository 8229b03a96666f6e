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

Release 1.0 is commit b9c13fc. One `make signoff THREADS=8` from a fresh
clone of it, with an empty build folder, built both levels from the RTL to
GDS in 1 h 50 min and gave SIGNOFF PASS at both levels, with every one of
the project's own checks passing and the clock-tree figures within their
limits: the partition in run 25 and the top in run 26
(`runs/release.rst`). `signoff run --release` then gave SIGNOFF PASS at
both levels on those databases, and `make handoff RUN=26` built the chip
hand-off views from them. The release reproduced runs 23 and 24
(`runs/second_pass.rst`) figure for figure. The RTL had changed after the
freeze for two review cases (design review S5 and S6): link down discards
the port's TLPs with their credits returned and reports each discarded
non-posted request on `sw<n>_np_discard`, and the ingress drops beats
outside a TLP (`runs/rtl_freeze.rst`). Power and IR drop rest on the
SRAMs' estimated power, and paths through the SRAMs on their typical-only
timing view, so those figures are estimates. The partition outline is
frozen at 126.576 x 82.080 um and the die at 323.244 x 171.450 um, both
goals of the locked limits.

Open or estimated at release 1.0 (`runs/release.rst`, section 5): hold at
FF is thin (+3.1 ps in the partition, +3.5 ps flat); three top-level
mutants survive (27 of 30 caught, bar 26); power, IR drop and paths
through the SRAMs are estimates; gate-level simulation with delays was not
run. After the release, commit 4185fe9 joined three repeated pieces of the
routing code, and a clean `make signoff` of it (runs 27 and 28) rebuilt
the release's DEF and netlists byte for byte with every sign-off figure
equal (`runs/release.rst`, section 6).

![Routed top: four partitions around the spine](runs/pictures/lpm_top_run24_routed.png)

## Targets and results

Each figure names the run and the commit that gave it; flow runs are
recorded in `runs/`. The figures below are those of the release run
(runs 25 and 26, from a clean clone of b9c13fc), which equal those of runs
23 and 24. Bench figures come from the `signoff run` of each level.
Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup WNS >= 0 | partition +23.5 ps, top +65.2 ps (partition by its views), flat +23.5 ps | runs 25, 26 | b9c13fc |
| Hold at FF | >= 0 | partition +3.1 ps, top +4.2 ps, flat +3.5 ps | runs 25, 26 | b9c13fc |
| Sustained egress per port | >= 126 Gb/s | 127.89 Gb/s | bench, test=workload, runs 25, 26 | b9c13fc |
| Wake: TLP to exit request | <= 6 cycles | 2 | bench, test=power, runs 25, 26 | b9c13fc |
| Port exit to upstream exit request | <= 5 cycles | 3 | bench, test=power, runs 25, 26 | b9c13fc |
| Partition outline | <= 10,390 um2 | 10,389 um2 (126.576 x 82.080 um) | run 25 | b9c13fc |
| Top outline | <= 55,421 um2 | 55,420 um2 (323.244 x 171.450 um) | run 26 | b9c13fc |
| Partition utilization | 56% | 56.22% after global placement, 63.15% routed | run 25 | b9c13fc |
| Plain channels | <= 10 um | 5.016 um pair, 5.040 and 5.028 um port-buffer | run 26 | b9c13fc |
| SLVT share | <= 32% of cells | 13.25% partition, 9.79% top, 12.86% assembled (routed) | runs 25, 26 | b9c13fc |
| Partition cells at ORDER_ENTRIES = 32 | about 22,000 | 22,019 without buffers and ties; 30,914 routed | run 25 | b9c13fc |
| Clock tap spread, SS and FF | <= 20 ps | 2.3 ps SS, 1.4 ps FF | run 26 | b9c13fc |
| Clock insertion | <= 595 ps | 460.9 ps SS, 269.3 ps FF | run 26 | b9c13fc |
| Skew across the hierarchy | <= 100 ps | 61.6 ps SS, 35.5 ps FF | run 26 | b9c13fc |
| Hold buffers | < 10% of cell area | top 6.4%, partition 4.9% | runs 25, 26 | b9c13fc |
| Static IR drop | <= 3% per rail (0.5% + 2.5%) | partition 0.451% VSS, 0.366% VDD; top 1.951% VSS, 1.648% VDD (estimates) | runs 25, 26 | b9c13fc |
| Power, TT, workload | estimate | 117.6 mW top, 26.98 mW a partition (estimates) | runs 25, 26 | b9c13fc |
| Slew at SS | <= 320 ps | partition 298.9 ps worst, top 285.3 ps worst | runs 25, 26 | b9c13fc |
| Mutants | sign-off bars: 85% all, 70% control | partition 30 of 30, 20 of 20; top 27 of 30, 20 of 20 | runs 25, 26 | b9c13fc |
| Coverage | sign-off bar: 90% lines and branches | partition 100%, 100%; top 100%, 99.71% | runs 25, 26 | b9c13fc |

## Errata of release 1.0

Release 1.0 has two errata, which release 1.1 fixes by a functional ECO.
The Monocacy-LPM integration notes give both in section 9 (Errata of
release 1.0).

| Erratum | Case in release 1.0 | What an integrator of 1.0 must do |
| --- | --- | --- |
| F1 | The configuration sender always takes the lowest-numbered waiting word, so a control register written on every `fabric_clk` cycle holds back every higher-numbered one until those writes stop | Software must not keep writing one control register while it waits for another to take effect. Every written value is in the core within 2 us once the writes stop. |
| F2 | `sw<n>_tlp_ready` has a synchronous reset, so when `core_rst_n` falls just before a `core_clk` edge the switch core can hand over a beat at that edge, which the port discards | The switch core must take that beat as lost with the TLPs that the reset discards. The credit reload covers its credits. |

## Use

The test command, as continuous integration runs it:

    make test

Continuous integration runs the bench, mutants and coverage through
`signoff`, the bench and mutants of the release 1.1 ECO on its patched
sources, the four-state reset check, both levels through placement (the
top on the placed partition's abstract), `signoff --early` on both placed
levels and the floorplan and scan check.

| Target | What it builds or runs |
|---|---|
| `make port-place`, `make top-place` | each level through placement |
| `make port-gds port-views` | the routed partition (with a reroute stage in rounds for nets left in router violations, a threshold-voltage ECO and a slew-buffer ECO with its own reroute), its GDS, LEF and a Liberty model per corner |
| `make eco-gds` | release 1.1: the patched sources (`eco/*.patch` on a copy in `build/eco1/src`), their synthesis, the cone plan against the release 1.0 top netlist, the ECO on the release 1.0 top database, fill, extraction, GDS and pin order |
| `make handoff RUN=N [RELEASE=1.1]` | the chip hand-off views, standalone constraints (checked port by port against the project's), pin orders and flat timing from the final databases, with a manifest; release 1.1 takes the ECO's top |
| `make top-gds` | the top on the routed partition, with the H-tree, to GDS, netlist and SPEF |
| `make signoff` | every level from the sources to GDS and both pin orders, release 1.0 and then the 1.1 ECO, then `signoff` on both levels of 1.0 and on the ECO (`signoff/lpm_top-eco1.toml`), and the project's own checks on each (scan shift, flat timing with its worst-path excerpt, SLVT share, floorplan, clock figures, four-state reset) |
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
| eco/ | the release 1.1 patches of the RTL and bench, the patched design file and the ECO's make rules |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
