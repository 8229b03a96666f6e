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

The design is not signed off. Open items stand in `signoff/pending` and
`tb/pending`.

## Targets and results

Each figure names the run that gave it; runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|

## Use

The test command, as continuous integration runs it:

    make test

Other targets: `make port-place`, `make top-place` (flow stages through
placement), `make model` (Murphi models of the release ordering).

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
