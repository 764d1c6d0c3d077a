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

The picture is the merged GDS of the routed block before fill, from the run
recorded in runs/routed-signoff.rst, drawn by `scripts/routed_picture.py`.
The vertical stripes are the TopMetal1 straps, the SRAMs show as the
regular blocks of their Metal4 pins and grid, and the signal routing on
Metal2 and Metal3 fills the cell area between them.

## Status

The design is **not signed off**. RTL freeze is declared at commit 38abc11.
`make signoff` ran from a clean clone at commit 47a7583 to its verdict on
the routed, filled block (runs/routed-signoff.rst): `SIGNOFF FAIL`, with 21
checks passed and rtl, routing, antenna, drc, lvs, slack, clocks and
electrical failed. Every failed item is listed in signoff/pending with its
figure and cause. CI on commit 3c82c92 passed in a clean clone in 21 minutes at 6
threads. The later commits change only documents.

| target | limit | measured | run |
|---|---|---|---|
| hit throughput | at most 8.0 cycles per packet | 8.0 | signoff bench, routed-signoff run (47a7583) |
| hit latency | at most 14 cycles | 10 | same run |
| bench runs | all pass | 16 of 16 items | same run |
| mutants | 85% of 30, 70% of 20 | 27 of 30 (90%), 18 of 20 (90%) | `make mutants` on bd48c15, doc/mutants.rst |
| coverage | 90% lines and branches | 99.5% lines, 99.1% branches | same run |
| four-state outputs after reset | none unknown | pass | `make xcheck`, same run |
| cells | about 32,000 placed (estimate), at most 96,000 synthesized | 79,593 synthesized, 91,193 placed | same run; estimate missed |
| outline | 3:2 at 53% | 2744.16 x 1829.52 um at 58.97% after placement | same run, utilization check; open |
| scan | chains of at most 400 flops, flushed in simulation | 32 chains, longest 382; flush passes on the final netlist | same run, own checks |
| spares | 2% of cell area, every cell within 150 um | pass | same run, own checks |
| decap | every row gap that can take one | 109,365 decap cells, no empty gap, but named as fillers by the ECO | same run; fixed in the ECO, not rerun |
| global route | no overflow | 0 (50 congestion rounds) | runs/routed-pass.rst |
| detailed route | no violation | 6 shorts to VDD and VSS, 8 spacing, 19,285 minimum area (patches lost) | same run; open |
| antennas | none on the final GDS | 46 nets (worst ratio 297), strict deck 402 markers | same run; open |
| setup, slow | 0 ns | -0.729 ns, 215 endpoints (func and mbist) | same run; open |
| hold, fast | 0 ns | -0.010 ns, 2 endpoints (func and mbist); shift -0.277 ns after the shift constraints' fix | same run and a timing rerun on its database; open |
| clock and signal edges | Liberty and the clock limit | 6 clock pins at 497 ps, 410 slew and 205 capacitance misses | same run; open |
| static IR drop | 2% per rail | 0.81% (9.72 mV) | same run |
| power, workload | recorded | 123.0 mW | same run |
| grid current density | under 70% of the LEF's DC limits | 84.6% on 8 Metal1 rail segments | same run, own check; open |
| DRC with fill | no marker | 91,614 (minimum area, density under 35% on Metal2 to Metal5) | same run, 6,936 s; open |
| LVS | clean | only the router's 6 shorts, no open | same run; open |
| equivalence, structure, crossings, gate-level bench (BIST run included) | sign-off | pass | same run |
| RTL against the final netlist | sign-off | 13 outputs and 4,364 registers differ, 757 RTL registers unmatched | same run; open |

Open items, each with its figure in the runs records:

- The ECO destroys every wire and routes the block again, because the
  detailed router cannot work from kept wires here (DRT-1010 on its own
  zero-extension pin segments, and 40 times the first-pass violations with
  the rest kept). Each repair round therefore costs a full detailed route
  of about 90 minutes at 12 threads and can make new antenna misses.
- The ECO wrote its database after the extraction, which lost the router's
  patches (the minimum-area misses). Since the run, it writes first, runs
  repair_design, uses a hold margin of 0.06 ns and puts decap back under
  its own name. These changes have not run in a full ECO.
- Fill leaves Metal2 to Metal5 under the kit's global density of 35% on the
  routed block, and under 25% in some 800 um windows.
- Setup misses by 0.729 ns at sign-off against 0.341 ns on the ECO's own
  nominal extraction. The sign-off's slow corner takes RC at 1.12 times,
  so the repair needs that margin or that scaling.
- The final netlist does not match the RTL in the sign-off's rtl check
  (757 RTL registers without a partner, state recoded into more bits),
  while equivalence to the synthesized netlist and the gate-level bench
  pass. The cause is not settled.
- The clock tree leaves some buffers far from their sinks, where the macros
  displaced them. One BIST branch detours round the feedback SRAM (0.9 ns
  of latency), and one leaf of `u_ingress/pb_write_data` reaches 497 ps
  edges, behind which `scan_in[30]` misses hold in shift.
- 8 Metal1 rail segments near (1,000, 449.82) um carry 84.6% of their DC
  limit.
- Placed cells are 91,193 against the 32,000 of the estimate, and
  utilization after placement is 58.97% against 53%.
- The power grid has Metal5 feed bars along the north and south edges
  joined to every TopMetal1 strap, but no Metal5 mesh over the rows, because
  pdngen stopped with PDN-0179 on every stack from Metal1 to TopMetal1 beside
  a Metal5 strap. The feed points lie on the Metal5 bars, with no TopMetal1
  landing pad of their own.
- Five mutants survive the bench. Each is argued in doc/mutants.rst as
  behaviour that the ports do not show: the BIST address while the macro is
  disabled, the job queue's patch compare, the bridge reset synchroniser's
  first stage, the lost-line flag on a fill that already writes zeros, and
  the decoder's bad-type flag. The extra dirty-bit write and the idle term
  now have tests, and the scan flush fails on a BIST clock gate that ignores
  `scan_en`.
- runs/signoff.csv holds the figures of the run at 47a7583. The shift
  constraints changed after it, so the next run's slack figures will move
  and must be recorded again.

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
`cts`, `groute`, `decap`, `droute`, `eco`, `gds`, `views`. At 12 threads
the detailed route and the ECO's route take about 90 minutes each and the
sign-off run about two hours, most of it in the kit's DRC deck. Other targets:
`make model` (Murphi models, outside CI), `make place-timing` (slack of the
placed block in every mode).
