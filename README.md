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
release 1.2 run (not redrawn for release 1.3, whose flow is the same up to
the ECO rounds) (runs/release-1.2.rst), drawn by `scripts/routed_picture.py`.
The vertical lines are the 4 um TopMetal1 straps, the SRAMs show as the
regular blocks of their Metal4 pins and Metal5 grid, and the signal routing
on Metal2 and Metal3 fills the cell area between them. The keep-out is the
empty square at the southwest corner.

## Status

The design is **not signed off**. The last whole run is **release 1.3**
(runs/release-1.3.rst): `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`
in a clean clone of commit 6a91396 with an empty build folder, from
synthesis on without a restart (3 hours 58 minutes). It has no verdict:
while the sign-off ran, a second session beside it took the memory and the
kernel stopped the sign-off's own process after 25 groups had reported.
The groups left were run again on the same build folder, each set with its
own `--out`: ir, rtl, routing and lvs passed; drc was stopped unfinished
to end the session; the goals group, run apart
from the groups whose figures it compares, had nothing to judge and is not
counted. Release 1.2 (commit 72a994e, runs/release-1.2.rst) is the last
run with a verdict: `SIGNOFF FAIL` with 27 groups passed, failed
electrical, open slack.

RTL freeze is declared at commit 38abc11, and the outline is frozen at
2744.16 x 1829.52 um. Commit 4925561, after the run, bars the delay cells
from the ECO rounds' design and setup repair (see the open items); it has
not been through a whole run. CI passed in a clean clone on commit
178445c (15 minutes at 3 threads); the flow part reaches scan stitching
and does not run the ECO rounds; the commits after it change the ECO, the open items and documents only.

| target | limit | measured | run |
|---|---|---|---|
| hit throughput | at most 8.0 cycles per packet | 8.0 | signoff bench, release 1.2 run (72a994e); bench passed again in release 1.3 |
| hit latency | at most 14 cycles | 10 | release 1.2 run |
| bench runs | all pass | 16 of 16 items | release 1.3 run (6a91396) |
| mutants | 85% of 30, 70% of 20 | pass (2 of 2 items) | release 1.3 run, doc/mutants.rst |
| coverage | 90% lines and branches | pass (3 of 3 items) | release 1.3 run |
| RTL against the final netlist | sign-off | pass (7 of 7 items) | release 1.3 run, group run again |
| equivalence, structure, crossings, gate-level bench | sign-off | pass | release 1.3 run |
| cells | planned size 79,593 cells, the frozen RTL's synthesized count (the 32,000 estimate missed, doc/specification.rst) | 79,227 synthesized, 76,876 entering placement, 91,456 after placement | release 1.2 run, utilization check (release 1.3 is the same up to the routed block) |
| utilization | 53% starting, within 1 point | 52.86% starting, 59.18% after placement | same |
| placement | legal | pass (3 of 3 items) | release 1.3 run |
| detailed route | no violation | 0 after the route and each ECO round; sign-off routing check: pass (6 of 6 items) | release 1.3 run |
| antennas | none | sign-off: 0 nets; strict deck: 24 markers at a ratio of 256 against 220 on one gate | release 1.3 run, antenna check and own check; open |
| setup, slow | 0 ns | -0.244 ns, 8 endpoints (func and mbist) | release 1.3 run; open |
| hold, fast | 0 ns | +0.038 ns, every mode | release 1.3 run |
| clock edges | 150 ps at typical | pass | release 1.3 run, clocks check |
| signal edges and loads | Liberty limits | pass, 28 of 28 items (worst 63.8 fF against 64 in the trial before the run) | release 1.3 run |
| static IR drop | 1.6% at the workload (2% at 1.25 times) | 1.18% VDD, 1.02% VSS, sources on the TopMetal1 feed pads | release 1.3 run, ir group run again |
| power, workload | recorded | 123.8 mW (release 1.2 run; release 1.3's power group passed, and its figure was not written before the process was stopped) | release 1.3 run |
| grid current density | under 70% of the LEF's DC limits | 71.8% on 1 Metal1 VDD rail segment; own check; open | release 1.3 run's IR output, own check |
| decap | every row gap that can take one | none missing, no fill over decap | release 1.3 run, own check |
| DRC with fill | no marker | not judged in release 1.3: the drc group, run again, was stopped unfinished at 22:24 UTC after 50 minutes to end the session; pass (3 of 3 items) in release 1.2 | release 1.3 run, drc group run again |
| LVS | clean | pass (13 of 13 items) | release 1.3 run, lvs group run again |

Open items, each with its figure and cause in runs/release-1.3.rst,
signoff/pending and doc/design_review.rst:

- Setup misses by 0.244 ns on 8 endpoints at slow, in func and mbist, on
  the decoder's queue-head paths (`u_decoder/u_queue/head[0]` to
  `u_decoder/ip_operand_q[5]`). The path crosses `fanout48445`, a
  `sg13g2_dlygate4sd3_1` delay cell of 0.69 ns that the second ECO round's
  `repair_design` used as a fanout buffer. With `buf_1` and `buf_2` barred
  from that repair (commit 6a91396), it took the delay cell instead; the
  first round's two such cells in series took setup to -4.91 ns until the
  second round's buffers took most of it back. Commit 4925561 bars the
  delay cells too; it has not been through a whole run.
- No SRAM read misses any more: the ECO gives a collar register that
  captures SRAM read data within its margin up to three clock buffers of
  its own (commit 6a91396; -0.076 ns in release 1.2, +0.125 ns on that
  run's database as a trial, runs/eco-capture-trial.rst).
- The strict antenna deck finds 24 markers at a ratio of 256 against 220,
  all at the gate of `place39129/A` (net `net39123`); the sign-off's
  antenna check passes it. OpenROAD reads a cumulative side-area ratio of
  255.5 there, a ratio that the kit's technology LEF does not limit, so
  neither the flow's repair nor the sign-off judges it (design review,
  C17).
- One Metal1 rail segment reaches 71.8% of the DC limit at
  (1024.99, 510.30) um against 70%. The sign-off's IR run of release 1.2
  showed the rail's VDD rising without a dip from the stack at
  x = 962.5 um to the stack at x = 1037.5 um: current crosses from the
  straps over the packet-buffer macros, which their Metal5 grids join, to
  the logic west of them. Closer straps would not remove it; a lateral
  path above Metal1 there would.
- Five mutants survive the bench. Each is argued in doc/mutants.rst as
  behaviour that the ports do not show.

Closed in release 1.3: the 27 SRAM data outputs over their 64 fF limit and
every other electrical item (the ECO buffers pins within 5% of a limit),
the SRAM-read setup miss, and the two scan seen-to-fail cases. Setup as a
whole is worse than in release 1.2 (-0.244 against -0.076 ns) for the
cause above.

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

In the release 1.2 and 1.3 runs every read-back passed (`build/views/reports/readback_*.log`).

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
`cts`, `groute`, `decap`, `droute`, `eco` (three routed ECO rounds), `gds`, `views`. At 10 to 12
threads the flow reaches the filled GDS in about 2 hours 36 minutes and the
sign-off run takes about 61 minutes, most of it in the kit's DRC deck (release 1.2 run).
The sign-off needs the machine's memory to itself: its own process reached
14.6 GB and its DRC decks run side by side, and in the release 1.3 run an
8 GB OpenROAD session beside it on a 48 GB machine got it stopped by the
out-of-memory killer.
`make clock-report` gives latency, skew and clock-pin slew by tree and
`make calibrate-rc` compares placement-estimated wire capacitance with the
routed extraction. Other targets:
`make model` (Murphi models, outside CI), `make place-timing` (slack of the
placed block in every mode).
