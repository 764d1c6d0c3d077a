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
release 1.8 run (runs/release-1.8.rst), drawn by `scripts/routed_picture.py`.
The vertical lines are the 4 um TopMetal1 straps, the SRAMs show as the
regular blocks of their Metal4 pins and Metal5 grid, and the signal routing
on Metal2 and Metal3 fills the cell area between them. The keep-out is the
empty square at the southwest corner.

## Status

The block is **signed off** as **release 1.8** (runs/release-1.8.rst).
`make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` at commit 3497997, on
the build folder of the release run, gave:

    SIGNOFF PASS aswan_rohcd: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Release 1.8 is a whole run from synthesis with an empty build folder, with
an antenna diode beside every hard pin: each SRAM input, each
standard-cell input on an SRAM input net or driven by an SRAM output, each
input port and each standard-cell input on an input port's net
(`flow/diodes.tcl`, `flow/hard_diodes.tcl`). The diode stage runs after
the clock trees and before global routing, and the global route stage, the
ECO rounds and the later capture give a diode to each hard pin that their
buffers leave without one. `make cts NUM_CORES=12` at 1639829 built
synthesis to the clock trees, and `make gds views NUM_CORES=12` at 0832d1f
the diode stage and everything after it; no input of the earlier stages
differs between the two commits, and between 0832d1f and 3497997 only the
own strict antenna check's report and documents changed. The RTL is that
of release 1.5 (0a7f1e0, with the ten fault mends of runs/rtl-faults.rst).

Every own check passes in `build/signoff-own.txt` of the same run, each
with its seen-to-fail case. The fault tests' seen-to-fail targets
(`queuecover-fails`, `jobqueue-fails`, `resetphase-bridge-fails`,
`resetphase-ar-fails`, `bist-flush-fails`) run faulty RTL kept as patches
in tests/cases and applied to a copy. RTL freeze is declared at commit
38abc11, and the outline is frozen at 2744.16 x 1829.52 um. CI passed in a
clean clone with an empty HOME on 6c4dd77 (19 minutes at 8 threads); its
flow part reaches scan stitching and the hard-pin diode check's
seen-to-fail case, and the commits after it change only documents.

| target | limit | measured | run |
|---|---|---|---|
| hit throughput | at most 8.0 cycles per packet | 8 | release 1.8 sign-off, goals |
| hit latency | at most 14 cycles | 10 | release 1.8 sign-off, goals |
| bench runs | all pass | 16 of 16 items | release 1.8 sign-off |
| mutants | 85% of 30, 70% of 20 | pass (2 of 2 items; 93.3% and 90%; survivors 0, 16, 103, 105; 29 proved equivalent) | release 1.8 sign-off, doc/mutants.rst |
| coverage | 90% lines and branches | pass (3 of 3 items; 99.5% lines, 99.2% branches) | release 1.8 sign-off |
| RTL against the final netlist | sign-off | pass (7 of 7 items) | release 1.8 sign-off |
| equivalence, structure, gate-level bench | sign-off | pass (6, 7 and 24 items) | release 1.8 sign-off |
| crossings | sign-off | pass (11 of 11 items) | release 1.8 sign-off |
| cells | planned size 79,593 cells, the frozen RTL's synthesized count (the 32,000 estimate missed, doc/specification.rst) | 79,456 synthesized, 77,126 entering placement, 91,933 after placement, 105,435 placed in the final database (4,979 of them hard-pin diodes) | release 1.8 run, utilization check; release 1.8 sign-off |
| utilization | 53% starting, within 1 point | 52.86% starting, 59.22% after placement | release 1.8 run, utilization check |
| die area | at most 5,021,000 um2 | 5,020,500 um2 | release 1.8 sign-off, goals |
| placement | legal | pass (3 of 3 items) | release 1.8 sign-off |
| detailed route | no violation | 0 after the route and each ECO stage; routing check pass (6 of 6 items) | release 1.8 run and sign-off |
| antennas | none; the LEF's cumulative ratio of 200, of which the own strict deck check lets up to 220 stand | sign-off: pass (1 of 1 item); strict deck: 0 markers over 220, and 18 markers at 201.0 and 201.3, over 200, on two gates of ordinary nets (open items) | release 1.8 sign-off and own check |
| antenna diodes at the hard pins | a diode on the net within 80 um of each SRAM input, cell input on an SRAM input net or driven by an SRAM output, input port and cell input on an input port's net | pass: 2,734 SRAM inputs within 69.7 um, 330 and 997 cells within 64.3 and 63.2 um, 285 ports within 46.7 um, 275 cells on their nets within 27.8 um | release 1.8 sign-off, own check `hard-diodes-check` |
| setup, slow | 0 ns | +0.109 ns (func and mbist), `u_decoder/u_queue/head[0]` into `u_ir_parser/changed` | release 1.8 sign-off |
| hold | 0 ns | +0.043 ns at fast, `pb_write_cell[4]` into the address of packet-data SRAM 7 | release 1.8 sign-off |
| port registers' clock | within 0.5 ns of the mean (1.5 ns in shift) | 0.222 ns (func and mbist), 0.410 ns (shift) | release 1.8 sign-off, clocks |
| signal edges and loads | Liberty limits | pass, 28 of 28 items | release 1.8 sign-off |
| static IR drop | 1.6% at the workload (2% at 1.25 times) | 1.18% VDD (14.2 mV), 1.03% VSS (12.4 mV), sources on the TopMetal1 feed pads | release 1.8 sign-off |
| power, workload | recorded | 124.37 mW | release 1.8 sign-off |
| grid current density | under 70% of the LEF's DC limits | 67.9% on Metal1, every layer and cut under 70%; own check passes | release 1.8 sign-off's IR output, own check |
| decap | every row gap that can take one | none missing, no decap among the fill cells | release 1.8 run, own check |
| DRC with fill | no marker | pass (3 of 3 items, 0 markers) | release 1.8 sign-off |
| LVS | clean | pass (13 of 13 items) | release 1.8 sign-off |

`make path-classes` gives the slack of each class of path on the last
routed database (runs/path-classes.rst, design review C5).

Open items, each with its cause in runs/release-1.8.rst,
runs/rtl-faults.rst, doc/mutants.rst and doc/design_review.rst:

- The strict antenna deck marks two gates over the LEF's cumulative ratio
  of 200: a gate of `u_decoder/u_queue/_10641_` (a `mux2_1`, at 1215,
  1216 um) at 201.3 and a gate of the scan flop
  `u_release/skid_data[63]` (at 2316, 924 um) at 201.0, each judged on
  Metal3 and marked again on every layer above (18 markers). Neither net
  reaches a hard pin; the flow's `check_antennas` and the sign-off's
  antenna check pass both, and the own check lets them stand under its
  allowance of 220. They are the deck's only markers; the deck reads the
  GDS with the SRAMs' layout merged in, so it counts the macros' own metal
  and gates. A diode beside each by an ECO on the routed database is not
  done.

- Mutants that survive the bench are argued in doc/mutants.rst as
  behaviour that the ports do not show. Mutant 29 is proved equivalent in
  some runs and left without a verdict in others.
- Weaknesses of the fault tests are listed in runs/rtl-faults.rst: the
  release-queue overflow of fault 1 in the directed section was seen only
  in runs outside make, the fault 6 bridge half and AR load gate are
  caught by the reset-phase run and not by the bench, and faults 2 and 3
  end their runs by the bench's watchdog.
- The bench case of design review C8 has seen a flush write test
  background only early in a test, never across the end of a test and the
  tag clear, and it does not require any flow to be overwritten.
- The flow's synthesis stamp names the RTL by absolute path, so a clone
  at another path rebuilds from synthesis.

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

In the release 1.2 to 1.8 runs every read-back passed (`build/views/reports/readback_*.log`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `aswan_rohcd` |
| `tb/` | self-checking top-level bench and its bus models |
| `model/` | Python reference model and case generator, Murphi models of the cache protocol |
| `tests/` | generated stimulus and expected results (`cases/`), test inputs of the project's checks, the scan flush bench (`scan/`), the four-state run (`xcheck/`), the reset-phase run (`resetphase/`) and the monitor that sees the decoder's queues full in the random runs (`queuecover/`) |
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
coverage and mutant checks with the four-state run, the reset-phase run
(also seen to fail on a run reset cleared asynchronously, on the bridge
reset cleared by the fabric reset and on an ungated AR load), the queue
cover of the random runs (also seen to fail on spaced input), the job
queue's assertion seen firing on a faulty decoder, and the flush during a
memory test seen to fail on two faulty copies, and the flow through
placement, spares and scan stitching with the sign-off's early checks, the
floorplan checker (also seen to fail on a moved pin and macro), the scan
chain checker on the stitched database, and the hard-pin diode check seen
to fail on that database, which is from before the diodes.

`make signoff` builds the block from synthesis to the filled GDS and the
hand-off views, then runs `signoff run signoff/aswan_rohcd.toml` with the
project's own checks beside it (the strict antenna deck on the GDS, the
antenna diodes beside the hard pins, utilization, spares, decap, scan chains and scan flush, the four-state run,
floorplan, reset phase, queue cover, the fault tests' targets) and the
current-density check after the sign-off's IR run, each with its
seen-to-fail case; `build/signoff-own.txt` lists their results.
`make signoff SIGNOFF_ARGS=--record` also writes the run's figures to
runs/signoff.csv. Stages can be built one at a time: `make place`, `stitch`,
`cts`, `diodes` (antenna diodes beside the hard pins, `flow/diodes.tcl`),
`groute`, `decap`, `droute`, `eco` (three routed ECO rounds, the later
capture of `flow/eco_skew.tcl` and a fourth, electrical round), `gds`,
`views`. At 12 threads the stages from synthesis to the filled GDS and
views took 3 hours in the release 1.8 run (4 hours 30 minutes in the
release 1.5 run), most of it in the detailed route, the
ECO rounds and the later capture, and `make signoff` took 57 minutes
there, most of it in the kit's DRC deck.
The sign-off needs the machine's memory to itself: its own process reached
14.6 GB and its DRC decks run side by side, and in the release 1.3 run an
8 GB OpenROAD session beside it on a 48 GB machine got it stopped by the
out-of-memory killer; in the release 1.4 run the same happened when the
command's own checks rebuilt the ECO rounds beside it. Do not move a
running release clone to a commit that changes a stage's file list.
`make clock-report` gives latency, skew and clock-pin slew by tree,
`make calibrate-rc` compares placement-estimated wire capacitance with the
routed extraction, and `make path-classes` gives slack by path class on
the last routed database. Other targets:
`make model` (Murphi models, outside CI), `make place-timing` (slack of the
placed block in every mode).
