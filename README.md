# aswan-rohcd

aswan-rohcd is the hub-side RoHC header decompressor of a satellite gateway
modem, built as one flat hardened block in IHP SG13G2 at 120 MHz. It takes
compressed IPv4/UDP/RTP and IPv4/UDP packets (profiles 0x0001 and 0x0002, U-
and O-mode) on a 64-bit AXI4-Stream tagged with one of 16,384 context IDs,
looks each 256-bit context up in a two-way, 512-line cache backed by DRAM over
a 64-bit AXI4 master, rebuilds the headers and sends them with the payload on
a 64-bit AXI4-Stream. O-mode feedback leaves on a 32-bit valid/ready port, and
an AHB-Lite slave on the fabric clock carries configuration, counters and the
memory BIST. The block has eleven SRAM macros.

![Routed block: Metal2 to Metal5 and TopMetal1, fill left out](doc/images/routed.png)

The picture is the merged GDS of the routed block before fill, from the
closure run (runs/closure-routed.rst), drawn by `scripts/routed_picture.py`.
The vertical lines are the 4 um TopMetal1 straps, the SRAMs show as the
regular blocks of their Metal4 pins and Metal5 grid, and the signal routing
on Metal2 and Metal3 fills the cell area between them. The keep-out is the
empty square at the southwest corner.

## Status

**Release 1.0** is this repository at commit dc09743 with the records of
its run: the flow and constraints of that commit produced every figure
below, and the later commits up to the release change only documents and
the open list. The design is **not signed off**; the misses are listed
below with their causes, and the hand-off views come from that run's final
database.

RTL freeze is declared at commit 38abc11, and the outline is frozen at
2744.16 x 1829.52 um. `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` ran
at commit dc09743 on a build folder that was empty at the start of the day;
its stages up to global route came from the day's earlier runs in that
folder, whose content stamps matched the commit (runs/closure-preroute.rst
and runs/closure-routed.rst). From
synthesis to the filled GDS the flow took about 1 hour 40 minutes; the
detailed route converged with no violation in 32 minutes and the routed ECO
kept every wire and routed 639 nets again in 29 minutes. The sign-off
ended with `SIGNOFF FAIL`: 21 checks passed, lvs, slack and electrical are
open with listed misses, and rtl, routing, antenna, clocks and drc failed,
four of them only on open-list rows that the run left with nothing under
them (those rows are now removed) and drc on Activ density, which was not
listed. CI passed on commit 7f6bf22 in a clean clone (11 minutes at 8
threads); the later commits change only documents.

| target | limit | measured | run |
|---|---|---|---|
| hit throughput | at most 8.0 cycles per packet | 8.0 | signoff bench, closure run (dc09743) |
| hit latency | at most 14 cycles | 10 | same run |
| bench runs | all pass | 16 of 16 items | same run |
| mutants | 85% of 30, 70% of 20 | 27 of 30 (90%), 18 of 20 (90%) | same run, doc/mutants.rst |
| coverage | 90% lines and branches | pass (3 of 3 items) | same run |
| RTL against the final netlist | sign-off | pass (177 of 40,790 points rest on random cycles) | same run |
| equivalence, structure, crossings, gate-level bench | sign-off | pass | same run |
| cells | planned size 79,238 synthesized (the 32,000 estimate missed, doc/specification.rst) | 76,876 entering placement, 95,617 placed | same run, utilization check |
| utilization | 53% starting, within 1 point | 52.86% starting, 62.11% placed | same run, utilization check |
| global route | no overflow | 0 | runs/closure-preroute.rst |
| detailed route | no violation | 0 after the ECO; 1 VDD to VSS short at a feed pad | same run, routing check; open |
| antennas | none | 0 nets | same run |
| setup, slow | 0 ns | -0.875 ns, 60 endpoints (func and mbist) | same run; open |
| hold, fast | 0 ns | pass in func and mbist; shift -0.062 ns on 12 scan_in endpoints | same run; open |
| clock edges | 150 ps at typical | pass | same run, clocks check |
| signal edges and loads | Liberty limits | 115 slew and 105 capacitance misses at slow (worst 4.48 ns, 441 fF) | same run; open |
| static IR drop | 1.6% at the workload (2% at 1.25 times) | 1.07% VDD, 1.03% VSS, sources on the TopMetal1 feed pads | same run, ir check |
| power, workload | recorded | 123.6 mW | same run |
| grid current density | under 70% of the LEF's DC limits | 72.4% on 2 Metal1 segments (was 84.6%) | same run's IR, own check run by hand; open |
| density | 35% global | Metal2 to Metal5 38.8 to 53.9%, TopMetal1 38.0%, TopMetal2 42.8% | kit density deck on the same GDS |
| strict antenna deck | ratio at most 220 | 12 markers (worst 257 on TopMetal2 over Metal1 gates) | same run, own check; open |
| decap | every row gap that can take one | none in the final block | same run, own check; open |
| DRC with fill | no marker | 3 markers: Metal1 32.7% and Activ 34.8% global, one Metal1 window at the keep-out under 25% | same run, 3,574 s; open |
| LVS | clean | only the VDD to VSS short at the feed pad, no open | same run; open |

Six own checks (floorplan, current density, the views' seen-to-fail cases
and IR reports) have no result from the command itself: a stage rebuild,
set off by an edit in the working tree while it ran, was stopped, and the
floorplan and current-density checks were run by hand on the run's final
database (runs/closure-routed.rst).

After release 1.0 the flow gained, without a `make signoff` run yet: a
second routed ECO round (run by hand on the release database it took setup
from -0.891 to -0.221 ns on the flow's extraction), hold repair on the scan
inputs in the ECO, decap put back after the ECO's antenna rounds, and grid
pins clipped to their own net's metal in the final stage.

Open items, each with its figure and cause in the runs records and
signoff/pending:

- One VDD to VSS short on TopMetal1 at (1075.455, 22.000) um. The grid pin
  that pdngen drew along a VSS strap keeps its full length where the strap
  is cut short beside the VDD feed pad, and the routing check and LVS see
  the pin touch the pad.
- Setup misses by 0.875 ns at sign-off after one routed ECO round. The ECO
  repaired on the routed block's extraction, but the nets it changed were
  judged on estimates until its route, and a buf_1 that repair_design
  added for fanout drives 0.27 pF. The flow's slow corner matches the
  sign-off's extraction in capacitance and is 12% pessimistic in
  resistance (runs/closure-routed.rst).
- 115 slew and 105 capacitance misses at slow, on nets that the router made
  long, for the same reason.
- Shift mode misses hold on 12 paths from `scan_in` ports by up to
  0.062 ns, since the ECO repairs hold under the functional constraints,
  where those ports have no hold check.
- The ECO's antenna rounds remove the decap cells with the fillers and put
  back fill cells only, so the final block has no decap cells.
- Metal1 and Activ fill fall just under the 35% global density. The fill
  keeps Metal1 and Activ outside every cell outline.
- Two Metal1 rail segments reach 72.4% of the DC limit at
  (993.05, 423.36) um.
- The strict antenna deck finds 12 markers above a ratio of 220 (402 on the
  last routed block).
- The spares check's seen-to-fail case, one spare group removed, passes on
  this layout (worst reach 131.4 um against 150 um), so that case no longer
  shows the check failing and needs a harder cut.
- Five mutants survive the bench. Each is argued in doc/mutants.rst as
  behaviour that the ports do not show.

## Hand-off views

`make views` (and `make signoff`) writes the views for chip integration
into `build/views/` from the final database; doc/integration.rst tells how
to use them.

| file | contents | read back by |
|---|---|---|
| `aswan_rohcd.gds` | the block with fill | |
| `aswan_rohcd.lef` | abstract: ports on their edges, the feed pads as VDD and VSS pins, obstructions, the keep-out open below TopMetal1 | OpenROAD with the kit's technology LEF and the Liberty views |
| `aswan_rohcd_{slow,typ,fast}.lib` | timing model in `func`, one session per corner | same |
| `aswan_rohcd.v`, `aswan_rohcd.pg.v` | final netlist without and with supply connections | OpenROAD with the kit's views |
| `aswan_rohcd_{slow,typ,fast}.spef` | extracted parasitics, resistance and capacitance at 1.12, 1.00 and 0.88 of nominal | OpenROAD onto the netlist with each mode's SDC |
| `aswan_rohcd_{func,mbist,shift}.sdc` | constraints of each mode | same |
| `reports/timing_*` | setup and hold by mode and corner, worst paths, summary | |
| `reports/ir_*`, `reports/current_density.txt` | IR drop per net, worst points, current density by layer (`make views-ir` after the sign-off) | |

In the closure run every read-back passed (`build/views/reports/readback_*.log`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `aswan_rohcd` |
| `tb/` | self-checking top-level bench and its bus models |
| `model/` | Python reference model and case generator, Murphi models of the cache protocol |
| `tests/` | generated stimulus and expected results (`cases/`), test inputs of the project's checks, the scan flush bench (`scan/`) and the four-state run (`xcheck/`) |
| `flow/` | constraints by mode, ORFS synthesis settings, the project's OpenROAD stages and their make rules |
| `scripts/` | floorplan, scan, spare, decap, utilization and current-density checks, fill, feed points, layout pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, unit notes, mutants |
| `runs/` | table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
the IHP SG13G2 kit in `$PDK_ROOT`, and Rumur for `make model`.

## Commands

The test command, which CI runs through `.ci/run`:

    make check

It runs two branches side by side: the sign-off's lock, design, bench,
coverage and mutant checks with the four-state run, and the flow through
placement, spares and scan stitching with the sign-off's early checks, the
floorplan checker (also seen to fail on a moved pin and macro) and the scan
chain checker on the stitched database.

`make signoff` builds the block from synthesis to the filled GDS and the
hand-off views, then runs `signoff run signoff/aswan_rohcd.toml` with the
project's own checks beside it (the strict antenna deck on the GDS,
utilization, spares, decap, scan chains and scan flush, the four-state run,
floorplan) and the current-density check after the sign-off's IR run, each
with its seen-to-fail case; `build/signoff-own.txt` lists their results.
`make signoff SIGNOFF_ARGS=--record` also writes the run's figures to
runs/signoff.csv. Stages can be built one at a time: `make place`, `stitch`,
`cts`, `groute`, `decap`, `droute`, `eco`, `gds`, `views`. At 10 to 13
threads the flow reaches the filled GDS in about 1 hour 40 minutes and the
sign-off run takes about two hours, most of it in the kit's DRC deck.
`make clock-report` gives latency, skew and clock-pin slew by tree and
`make calibrate-rc` compares placement-estimated wire capacitance with the
routed extraction. Other targets:
`make model` (Murphi models, outside CI), `make place-timing` (slack of the
placed block in every mode).
