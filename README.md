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
release 1.1 run (runs/release-1.1.rst), drawn by `scripts/routed_picture.py`.
The vertical lines are the 4 um TopMetal1 straps, the SRAMs show as the
regular blocks of their Metal4 pins and Metal5 grid, and the signal routing
on Metal2 and Metal3 fills the cell area between them. The keep-out is the
empty square at the southwest corner.

## Status

**Release 1.1** is commit ea9dd90 with the records of its run
(runs/release-1.1.rst). The design is **not signed off**: `make signoff`
ended with `SIGNOFF FAIL` (23 checks passed), and every miss is
listed below with its figure and cause. The hand-off views come from that
run's final database. Release 1.0 (commit dc09743, runs/closure-routed.rst)
is the run before it.

RTL freeze is declared at commit 38abc11, and the outline is frozen at
2744.16 x 1829.52 um. The release run is `make signoff
SIGNOFF_ARGS=--record` in a clean clone with an empty build folder. It was
started three times in that folder: at 10 threads up to the first ECO round,
which was stopped to take in ECO fixes, then at 12 threads from the ECO
rounds to the views, where the netlist read-back refused the ECO buffers'
names, and at 12 threads from the final stage, once it renamed them. Each
start rebuilt only the stages whose inputs' content had changed, so every
stage of the final database ran from the files of commit ea9dd90. From
synthesis to the filled GDS the stages took about 2 hours 30 minutes, 2
hours 12 of them in the detailed route (32 minutes, no violation) and three
incremental ECO rounds (1,069, 124 and 23 nets routed again). The verdict line:

    SIGNOFF FAIL aswan_rohcd (not signed off): 23 passed; failed: placement,
    routing, drc, slack; open: lvs, electrical

routing and slack failed also on open-list rows under which nothing failed
any more (the feed-pad short and shift hold, both fixed); those rows are
removed. CI passed in a clean clone on commit e13cec2 (13 minutes at 3
threads; the flow part reaches scan stitching and does not run the final
stage that commits a4c66dc and 99d4c56 change). A `make signoff` on commit
99d4c56, resumed from this run's ECO database, was still running when this
release was written, and none of its figures are shown here.

| target | limit | measured | run |
|---|---|---|---|
| hit throughput | at most 8.0 cycles per packet | 8.0 | signoff bench, release 1.1 run (ea9dd90) |
| hit latency | at most 14 cycles | 10 | same run |
| bench runs | all pass | 16 of 16 items | same run |
| mutants | 85% of 30, 70% of 20 | pass (2 of 2 items) | same run, doc/mutants.rst |
| coverage | 90% lines and branches | pass (3 of 3 items) | same run |
| RTL against the final netlist | sign-off | pass (7 of 7 items) | same run |
| equivalence, structure, crossings, gate-level bench | sign-off | pass | same run |
| cells | planned size 79,238 synthesized (the 32,000 estimate missed, doc/specification.rst) | 76,876 entering placement, 91,456 after placement | same run, utilization check |
| utilization | 53% starting, within 1 point | 52.86% starting, 59.18% after placement | same run, utilization check |
| placement | legal | 113,508 fill cells over decap cells | same run, placement check; open |
| detailed route | no violation | 0 after the route and each ECO round; no short | same run, routing check |
| antennas | none | 0 nets; strict deck: no marker above a ratio of 220 | same run, antenna check and own check |
| setup, slow | 0 ns | -0.323 ns, 10 endpoints (func and mbist) | same run; open |
| hold, fast | 0 ns | pass in func, mbist and shift | same run |
| clock edges | 150 ps at typical | pass | same run, clocks check |
| signal edges and loads | Liberty limits | 3 slew and 1 capacitance misses at slow (worst 2.668 ns, 377 fF); 7 scan_in ports without a port buffer | same run; open |
| static IR drop | 1.6% at the workload (2% at 1.25 times) | 1.18% VDD, 1.02% VSS, sources on the TopMetal1 feed pads | same run, ir check |
| power, workload | recorded | 123.8 mW | same run |
| grid current density | under 70% of the LEF's DC limits | 75.1% on 14 Metal1 VDD rail segments (72.4% at release 1.0); own check; open | same run's IR, own check |
| decap | every row gap that can take one | 107,500 decap cells, none missing; rows overfilled by the fill cells over them | same run, own check; open |
| DRC with fill | no marker | density rules pass (Activ, Metal1 and the keep-out window now clean); front-end markers (Act.c, Cnt.d, Cnt.j, Gat.b, Gat.f, pSD.i, pSD.j) from fill cells over decap cells, and 2 TM1.b markers beside feed pads | same run; open |
| LVS | clean | one VDD to VSS short inside a fill cell over a decap cell | same run; open |

Open items, each with its figure and cause in runs/release-1.1.rst and
signoff/pending:

- Placement: the ECO rounds place decap cells and then fill cells in one
  session, after a legalization whose placer grid does not hold the new
  decap cells, so 113,508 fill cells overlap decap cells. The same cause
  gives the decap check's overfilled rows and the one VDD to VSS short in
  LVS. The final stage now places the fill cells again in a session of its
  own (commit a4c66dc, on that run's database: placement and decap checks
  pass); a `make signoff` with it has not finished in this release.
- Setup misses by 0.323 ns on 10 endpoints at slow. Each ECO round times
  the nets it changes with no wire at all (EST-0027, and the kit has no
  wire load model), so its own figure is optimistic, and the third round
  left the worst path as it was. A placement estimate read before the
  extraction stopped the round with EST-0104.
- 3 slew and 1 capacitance misses at slow, on nets that the last ECO round
  routed after judging them without wire. The ECO's buffering of every pin
  over its extracted limit took them from 219 pins (release 1.0) to 4.
- 7 `scan_in` ports reach a scan flop with no port buffer: port buffers
  are inserted at global placement, when the scan inputs are still unread,
  and scan stitching buffers only the scan outputs.
- DRC: the fill cells over decap cells carry Activ, GatPoly and contacts,
  which give the front-end markers; the same fix should remove them
  (reasoned from the overlaps, not yet measured by the deck). Two TM1.b
  markers: the lowest TopVia1 of a strap cut short beside a feed pad of the
  other net keeps its TopMetal1 enclosure 1.61 um from the pad. The final
  stage now removes those two vias (commit 99d4c56, not yet through
  `make signoff`).
- 14 Metal1 rail segments reach 75.1% of the DC limit at
  (1024.73, 510.30) um against 70%: dense, busy logic between the stacks of
  the TopMetal1 straps, 75 um apart per net.
- Five mutants survive the bench. Each is argued in doc/mutants.rst as
  behaviour that the ports do not show.

Closed since release 1.0: the VDD to VSS short at the feed pad (the final
stage clips grid pins to their own net's metal), hold in shift mode (the
ECO now repairs hold on the scan inputs), the strict antenna deck's markers,
decap in the final block, and the spares check's seen-to-fail case (it now
removes every group within 300 um of the logic cell nearest the centre).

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

In the release 1.1 run every read-back passed (`build/views/reports/readback_*.log`).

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
threads the flow reaches the filled GDS in about 2 hours 30 minutes and the
sign-off run takes about 80 minutes, most of it in the kit's DRC deck.
`make clock-report` gives latency, skew and clock-pin slew by tree and
`make calibrate-rc` compares placement-estimated wire capacitance with the
routed extraction. Other targets:
`make model` (Murphi models, outside CI), `make place-timing` (slack of the
placed block in every mode).
