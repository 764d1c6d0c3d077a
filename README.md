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
release 1.7 run (runs/release-1.7.rst), drawn by `scripts/routed_picture.py`.
The vertical lines are the 4 um TopMetal1 straps, the SRAMs show as the
regular blocks of their Metal4 pins and Metal5 grid, and the signal routing
on Metal2 and Metal3 fills the cell area between them. The keep-out is the
empty square at the southwest corner.

## Status

The block is **signed off** as **release 1.7** (runs/release-1.7.rst).
`make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` at commit e3e003a, on
the build folder of the release runs, gave:

    SIGNOFF PASS aswan_rohcd: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Release 1.7 is release 1.6 with every ECO round built again. The rounds
and the stage timing now read the parasitics before the constraints, so
they time input paths against the right port-budget reference register
and their hold repair sees input hold. `make gds views NUM_CORES=12` at
82c7f6c, on a copy of release 1.6's build folder, rebuilt the four ECO
rounds, the later-capture stage, the final database, the GDS and the
views; every stage before them is release 1.6's. Release 1.6 itself is
release 1.5, a whole run from synthesis with an empty build folder at
0a7f1e0 (the RTL with the ten fault mends of runs/rtl-faults.rst), with
its later-capture stage and everything after it rebuilt at eda44b7
(runs/release-1.5.rst, runs/release-1.6.rst). Between 82c7f6c and
e3e003a only the bench, the own checks and documents changed. No earlier
ECO script or patch fell out of use, so none is parked.

Every own check passes in `build/signoff-own.txt` of the same run, each
with its seen-to-fail case. The fault tests' seen-to-fail targets
(`queuecover-fails`, `jobqueue-fails`, `resetphase-bridge-fails`,
`resetphase-ar-fails`, `bist-flush-fails`) run faulty RTL kept as patches
in tests/cases and applied to a copy. RTL freeze is declared at commit
38abc11, and the outline is frozen at 2744.16 x 1829.52 um. CI passed in a
clean clone with an empty HOME on 4a05cfc (28 minutes at 8 threads); its
flow part reaches scan stitching, and the commits after it change only
documents.

| target | limit | measured | run |
|---|---|---|---|
| hit throughput | at most 8.0 cycles per packet | 8 | release 1.7 sign-off, goals |
| hit latency | at most 14 cycles | 10 | release 1.7 sign-off, goals |
| bench runs | all pass | 16 of 16 items | release 1.7 sign-off |
| mutants | 85% of 30, 70% of 20 | pass (2 of 2 items; survivors 0, 16, 29, 103, 105) | release 1.7 sign-off, doc/mutants.rst |
| coverage | 90% lines and branches | pass (3 of 3 items) | release 1.7 sign-off |
| RTL against the final netlist | sign-off | pass (7 of 7 items) | release 1.7 sign-off |
| equivalence, structure, gate-level bench | sign-off | pass (6, 7 and 24 items) | release 1.7 sign-off |
| crossings | sign-off | pass (11 of 11 items) | release 1.7 sign-off |
| cells | planned size 79,593 cells, the frozen RTL's synthesized count (the 32,000 estimate missed, doc/specification.rst) | 79,456 synthesized, 77,126 entering placement, 91,933 after placement, 100,350 placed in the final database | release 1.5 run, utilization check; release 1.7 sign-off |
| utilization | 53% starting, within 1 point | 52.86% starting, 59.22% after placement | release 1.5 run, utilization check |
| die area | at most 5,021,000 um2 | 5,020,500 um2 | release 1.7 sign-off, goals |
| placement | legal | pass (3 of 3 items) | release 1.7 sign-off |
| detailed route | no violation | 0 after the route and each ECO stage; routing check pass (6 of 6 items) | release 1.5 and 1.7 runs, release 1.7 sign-off |
| antennas | none | sign-off: pass (1 of 1 item); strict deck: 0 markers over 220 (56 at or below 220 stand, which the own strict antenna check lets stand up to 220) | release 1.7 sign-off and own check |
| setup, slow | 0 ns | +0.019 ns (func and mbist), `m_axi_rvalid` into `u_mem_if` `r_data[0][38]` | release 1.7 sign-off |
| hold | 0 ns | +0.041 ns at fast | release 1.7 sign-off |
| port registers' clock | within 0.5 ns of the mean (1.5 ns in shift) | 0.258 ns (func and mbist), 0.402 ns (shift) | release 1.7 sign-off, clocks |
| signal edges and loads | Liberty limits | pass, 28 of 28 items | release 1.7 sign-off |
| static IR drop | 1.6% at the workload (2% at 1.25 times) | 1.18% VDD (14.2 mV), 1.03% VSS (12.4 mV), sources on the TopMetal1 feed pads | release 1.7 sign-off |
| power, workload | recorded | 124.26 mW | release 1.7 sign-off |
| grid current density | under 70% of the LEF's DC limits | 64.1% on Metal1, every layer and cut under 70%; own check passes | release 1.7 sign-off's IR output, own check |
| decap | every row gap that can take one | none missing, no decap among the fill cells | release 1.7 run, own check |
| DRC with fill | no marker | pass (3 of 3 items, 0 markers) | release 1.7 sign-off |
| LVS | clean | pass (13 of 13 items) | release 1.7 sign-off |

`make path-classes` gives the slack of each class of path on the last
routed database (runs/path-classes.rst, design review C5).

Open items, each with its cause in runs/release-1.7.rst,
runs/rtl-faults.rst, doc/mutants.rst and doc/design_review.rst:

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

In the release 1.2 to 1.7 runs every read-back passed (`build/views/reports/readback_*.log`).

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
`cts`, `diodes` (antenna diodes beside the hard pins, `flow/diodes.tcl`), `groute`, `decap`, `droute`, `eco` (three routed ECO rounds, the
later capture of `flow/eco_skew.tcl` and a fourth, electrical round),
`gds`, `views`. At 8 to 12 threads the stages from synthesis to the filled
GDS and views took about 4 hours 30 minutes in the release 1.5 run, most
of it in the ECO rounds and the later capture; from the first ECO round to
the views took 2 hours 40 minutes in the release 1.7 run, and `make
signoff` took 75 minutes there, most of it in the kit's DRC deck.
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
