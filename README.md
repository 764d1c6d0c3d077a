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

![Placed block: SRAMs in blue, standard cells in green, the keep-out in red](doc/images/placed.png)

The picture is the database after placement, spares and scan stitching of
the run recorded in runs/first-pass.rst (160 um macro channels), drawn by
`flow/layout_boxes.tcl` and `scripts/layout_picture.py`. The routed picture
(`scripts/routed_picture.py` on the final GDS) is not drawn yet, because the
routed ECO stopped in its detailed route (see below).

## Status

The design is **not signed off**. RTL freeze is declared at commit 38abc11.
The flow now runs from a clean clone through detailed routing
(runs/routed-pass.rst): global routing leaves no overflow, and detailed
routing leaves 10 violations after 15 passes. The routed ECO repairs setup
and hold on its own extraction but then stops in its detailed route with
DRT-1010 on 57 untouched nets, so the GDS with fill, the views and
`make signoff` on the routed block have not run. CI on commit
6e2151f passed in 23 minutes at 4 threads, beside the routed ECO (the later
commits change only documents).

| target | limit | measured | run |
|---|---|---|---|
| hit throughput | at most 8.0 cycles per packet | 8.0 | bench `+test=throughput`, signoff bench in CI on commit b927b35 |
| hit latency | at most 14 cycles | 10 | bench `+test=latency`, same run |
| bench runs | all pass | 12 of 12 | signoff bench, CI on commit 6e2151f |
| mutants | 85% of 30, 70% of 20 | 26 of 30 (86.7%), 16 of 20 (80%) | signoff mutants on the bench of commit 91ad85f |
| coverage | 90% lines and branches | 99.5% lines, 99.1% branches | signoff coverage, same run |
| four-state outputs after reset | none unknown | 0 over 1,508 cycles | `tests/xcheck.sh`, CI on commit b927b35 |
| cells | about 32,000 placed (estimate), at most 96,000 synthesized | 79,593 synthesized (77,254 without buffers), 91,204 placed | runs/placement-links.rst; estimate missed |
| outline | 3:2 at 53% | 2744.16 x 1829.52 um at 52.88% | runs/placement-links.rst |
| scan | chains of at most 400 flops, flushed in simulation | 32 chains, longest 382; flush passes on the decap-stage netlist | runs/first-pass.rst, `make scan-check scan-flush` |
| spares | 2% of cell area, every cell within 150 um | 2.01% in 140 groups, worst 124.3 um | runs/first-pass.rst, `make spares-check` |
| decap | every row gap that can take one | 109,700 decap cells, no empty gap of 1.92 um or more | runs/first-pass.rst, `make decap-check` |
| global route | no overflow | 0 (50 congestion rounds) | runs/routed-pass.rst |
| detailed route | no violation | 10 shorts after 15 passes (94.8 minutes at 12 threads) | runs/routed-pass.rst; open |
| antennas | none | 0 at global route; 48 nets on the detailed wires, 122 diodes placed by the ECO | runs/routed-pass.rst; open |
| setup, func slow | 0 ns | -0.240 ns, 3 endpoints (extracted, after the ECO's repair, before its route) | runs/routed-pass.rst; open |
| hold | 0 ns | +0.033 ns after 63 hold buffers (extracted, same point) | runs/routed-pass.rst |
| equivalence, netlist structure, crossings, gate-level bench (BIST run included) | sign-off | pass | runs/signoff-decap.rst, on the decap database |
| kit DRC deck with fill | no marker | 0 markers, density included (unrouted decap database, 7,046 s) | runs/routed-pass.rst; routed GDS not judged yet |
| timing at sign-off, power, IR drop, LVS on the routed block | specification | not finished | |

Open items, each with its figure in the runs records:

- The routed ECO's detailed route stops with DRT-1010 (`Unsupported
  non-orthogonal wire`) on 57 nets it did not touch, each a wire that is not
  orthogonal at an off-grid port or SRAM pin. Those nets'
  wires must be destroyed and routed again with the touched ones.
- `make signoff` on the routed block has not reached its verdict, since it
  waits on the ECO; the sign-off's DRC and LVS decks take about two hours
  and one hour on this die. signoff/pending lists no item yet, because no
  whole run has judged the routed block.
- Detailed routing leaves 10 shorts (Metal2 to Metal4) after 15 passes.
- One branch of the BIST clock tree is driven from a buffer north of the
  feedback SRAM to leaves south of packet SRAM 6, so its route detours
  through the column gap and its 0.9 ns of extra latency shows as hold
  misses on the packet buffer's scan inputs, which the ECO pads with hold
  buffers. The tree must place that buffer with its sinks.
- Setup at the slow corner misses by 0.240 ns on three endpoints in the
  decoder and the cache after the ECO's repair.
- Placed cells are 91,204 against the 32,000 of the estimate.
- The power grid has Metal5 feed bars along the north and south edges
  joined to every TopMetal1 strap, but no Metal5 mesh over the rows, because
  pdngen stopped with PDN-0179 on every stack from Metal1 to TopMetal1 beside
  a Metal5 strap. The feed points lie on the Metal5 bars, with no TopMetal1
  landing pad of their own.
- Eight mutants survive the bench. Each was traced to behaviour that the
  ports do not show: the BIST address while the macro is disabled, the job
  queue's patch compare (which never fires, since the cache forwards every
  update), the bridge reset synchroniser's first stage, the BIST clock
  gate's scan enable, an extra dirty-bit write, the lost-line flag on a fill
  that already writes zeros, the decoder's bad-type flag (bad types never
  reach it) and one idle term covered by the others.
- The hand-off views (`make views`) have been built only on a placed
  database, where they carry no routed parasitics.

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
| `doc/` | specification, interface, integration notes, design review, unit notes |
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
`cts`, `groute`, `decap`, `droute`, `eco`, `gds`, `views`. Other targets:
`make model` (Murphi models, outside CI), `make place-timing` (slack of the
placed block in every mode).
