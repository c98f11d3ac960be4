# meilen-bd

meilen-bd is a random-access burst detector for satellite return-link hubs. It
takes one return carrier as 8-bit complex samples at 100 Msps, correlates every
sample against the network's QPSK preamble, tests the correlation against a
CFAR threshold, resolves the crossings into peaks, estimates each burst's
arrival time to 1/16 sample, its power and its SNR, and reports the bursts of
each slot as 64-bit descriptors on a byte-wide bus. A host configures it over
SPI. The chip is built in IHP SG13G2 at a core clock of 137.5 MHz, with seven
SRAM macros and a ring of 57 pads, implemented flat as one level `meilen_bd`.

<img src="runs/meilen_bd_units.png" alt="routed layout by unit" height="400">

The design has four releases. Release 1.1 is the base design, release 1.2
adds `CTRL.skip_empty` (no descriptor for an empty slot, see the interface
document) as an ECO on release 1.1's final layout, release 2.0 is release
1.2's function laid out afresh for power, with 18 clock gates and a smaller
clock tree, and release 3.0 is release 2.0 on a die 15% smaller, 1,916 x
2,426 um, for a cheaper part with the same pinout, with 546 spare cells.
All four releases are **signed off by the sign-off command**, and each meets
the IR drop and current density bars at 1.25 times its power at sustained
100 Msps.
For release 3.0, `signoff run signoff/meilen_bd_compact.toml --release` on
run 34's build gave `SIGNOFF PASS meilen_bd-compact: 30 passed` (record 19 of
19) at 4,648,216 um2 of die against the goal of 4,650,000 um2 and 60.87 mW
against 80.0 mW (runs/top_metal2_ring.rst, runs/release_3_0.rst).

<img src="runs/compact/meilen_bd_units.png" alt="release 3.0 routed layout by unit" height="400">

All four releases were built again in this round. The core ring's two
TopMetal2 sides, 10 um lines along the core's south and north edges, stood
3.0 um apart over 1,256.84 um, where the kit asks for 5.0 um beside a line
wider than 5.0 um over a run of more than 50 um (TM2.bR). Sign-off's run of
the kit's decks does not report that rule. Commit `9bd1dbe` sets the ring's
TopMetal2 sides 5.0 um apart, and the own check `make top-metal2` runs the
rule on each release's streamed chip (runs/top_metal2_ring.rst; Sign-off
checks, section TopMetal2 space). The change touches only the ring, and
the builds inside the core gave the same timing, records and layout pictures.

Runs 32 to 34 are three clean checkouts of `9bd1dbe`, started together with
`SIGNOFF_THREADS=4 SIGNOFF_RECORD=--record`:

- Release 1.1, run 32, `make signoff` at 8 threads: `SIGNOFF PASS
  meilen_bd: 29 passed` with its record written, own checks 14 of 14 (pin
  list, scan shift on 8 chains, BIST and four-state reset on the netlist,
  clock tree, macro pins, current density, latency, floorplan, views, `make
  peak`, `make top-metal2`, checkout unchanged). At sustained 100 Msps it
  draws 107.54 mW typical and 133.78 mW fast, and at 1.25 times the fast
  figure its worst current is 74.0% of the bar and its drop 1.02%.
- Release 1.2, run 32's `make eco-signoff` at 6 threads in the same
  checkout, after release 1.1's checks: `SIGNOFF PASS meilen_bd-skip_empty:
  30 passed` with its record written, own checks 16 of 16 (release 1.1's,
  with the worst paths through the new cells, their picture and `make
  eco-peak` in place of `make peak`). The ECO added 13 cells and moved,
  removed and resized none, with 70 nets rerouted; at sustained 100 Msps
  release 1.2 draws 107.55 mW typical and 133.79 mW fast, 74.0% of the
  current bar and 1.02% drop at 1.25 times the fast figure.
- Release 2.0, run 33, `make low-power-signoff` at 6 threads: `SIGNOFF PASS
  meilen_bd-low_power: 29 passed` with its record written, own checks 25 of
  25.
- Release 3.0, run 34, `make compact-signoff` at 6 threads: `SIGNOFF PASS
  meilen_bd-compact: 29 passed` with its record written, own checks 21 of 21.

Each record came out byte for byte as the rows already committed, and every
own check's figure is the same as on the builds before, but for the VDD
grid at 1.25 times the fast sustained power, where the current rose by at
most 0.1 point of the bar (releases 1.1 and 1.2: 74.0% against 73.9%;
release 2.0: 69.6% against 69.5%, its worst is VSS at 71.8%) and the drop by
0.01 mV. The builds before are run 31 for releases
1.1 and 1.2 (commits `71760b0` and `44bb500`, runs/peak_load_release_1_1.rst),
run 20 for release 2.0 (`8dcbb6d`, rebuilt with the same figures in runs 23
and 26) and run 26 for release 3.0 (`62ee192`, runs/release_3_0.rst). The
release runs are listed under Releases below.

Earlier builds: release 1.1 was first signed off on run 14 (commit
`f00f64d`, runs/closing_runs.rst), and laid out again with a tighter grid in
runs 28 to 31 after its first layout failed the current bar at sustained
100 Msps (runs/peak_load_release_1_1.rst). Release 1.2 was first built in
run 15 (`bd88cc3`, runs/eco_skip_empty.rst). Release 2.0 was first signed
off on run 20's build (`8dcbb6d`, runs/release_2_0.rst), and release 3.0 on
run 23's, which came from two commits; run 26 rebuilt all four from one
commit.

The figures below come from runs 32 to 34 (commit `9bd1dbe`) and equal those
of the runs named above, unless a row says otherwise.

RTL freeze was declared at `b8c908b`. One RTL change followed, with a report
as its reason: `1d40f39` registers the estimator's window read data, since
every routed layout missed setup on that path (runs/closure_by_class.rst).
The RTL is now locked, and release 1.2's RTL change lives only in
`eco/skip_empty.patch`. Release 3.0 changes no RTL.

## Targets and results

| Target | Specification | Release 1.1 (run 32, commit `9bd1dbe`) | Release 1.2 (run 32, commit `9bd1dbe`) | Release 2.0 (run 33, commit `9bd1dbe`) | Release 3.0 (run 34, commit `9bd1dbe`) |
|---|---|---|---|---|---|
| Core clock | 137.5 MHz (7.272 ns) | setup slack +0.197 ns (func, slow), +0.218 ns (mbist, slow), +5.14 ns (scan_shift) | +0.157 ns (func, slow), +0.232 ns (mbist, slow), +5.14 ns (scan_shift) | +0.063 ns (func, slow), +0.174 ns (mbist, slow), +6.14 ns (scan_shift) | +0.076 ns (func, slow), +0.242 ns (mbist, slow), +7.67 ns (scan_shift) |
| Setup and hold, every mode and corner | met | worst hold +0.046 ns (func, fast), +0.038 ns (scan_shift, fast) | +0.047 ns (func, fast), +0.038 ns (scan_shift, fast) | +0.045 ns (func, fast), +0.016 ns (scan_shift, fast) | +0.084 ns (func, fast), +0.067 ns (scan_shift, fast) |
| Throughput | one sample per core cycle, no FIFO overrun | `sample_overruns` 0 (bench run `workload`) | 0 | 0 | 0 |
| Report rate | one descriptor per 16 core cycles | 16.00 (bench run `workload`) | 16.00 | 16.00 | 16.00 |
| FIFO output to threshold decision | at most 11 core cycles | 7 (`make latency`) | 7, on the patched RTL | 7, on the gated RTL | 7, on the gated RTL |
| Instances | about 32,000 (ceiling 64,000) | 46,379 cells after synthesis, 54,057 placed (with clock tree, repair, scan hold and tap cells); the plan's figure was low, see doc/specification.rst | 54,077 placed: 13 added by the ECO (12 logic cells and a buffer) and 7 antenna diodes | 43,693 cells after synthesis, 51,806 placed, with 45 clock gate copies | 43,693 cells after synthesis, 52,336 placed, with 546 spare cells |
| Utilization, outline | 53%, die at most 5,478,000 um2 | 54.75% routed, core 1,227.84 x 2,086.56 um, die 1,948 x 2,812 um (5,477,776 um2) | 54.76%, outline unchanged | 53.18%, outline unchanged | release 3.0: die at most 4,650,000 um2; 4,648,216 um2 (1,916 x 2,426 um), core 1,195.68 x 1,701.00 um, 67.3% utilization |
| ECO part | at most 100 cells added, none moved or removed | | 13 added, 0 moved, 0 removed, 0 resized, 70 nets rerouted | |  |
| Insertion delay, skew | 3.5 ns, 0.6 ns | 3.330 ns and 0.468 ns at the slow corner (0.170 ns and 0.132 ns of margin) (`make clock-tree`) | 3.329 ns and 0.469 ns at the slow corner over 4,745 sinks | 3.472 ns and 0.547 ns at the slow corner over 4,750 sinks, 2,143 of them behind gates (`make clock-tree` with the counters' gate nets read; run 20's check missed them and read 3.398 ns and 0.473 ns) | 3.156 ns and 0.531 ns at the slow corner over 4,750 sinks, 2,142 behind gates, every net with parasitics (`make clock-tree`) |
| Port budgets, port skew | sample 1.0/4.5 ns, report 6.5 ns, SPI 40%, skew 1.2 ns | met, port skew 0.88 ns | met, port skew 0.88 ns | met, port skew 0.87 ns | met, port skew 0.91 ns |
| Clock slew | 150 ps at typical | 48 ps | 48 ps | 107 ps | 95 ps |
| Static IR drop | 1.6% at the workload's power | 0.67% (8.0 mV) at 88.29 mW typical; 0.81% at the fast corner's sustained 133.78 mW, 1.02% at 1.25 times that (bar 2%) | 0.67% (8.0 mV) at 88.30 mW typical; 0.81% at the fast corner's sustained 133.79 mW, 1.02% at 1.25 times that | 0.52% (6.2 mV) at 62.36 mW typical; 0.53% at the fast corner's 77.08 mW, 0.52% at the slow corner's 50.29 mW | 0.46% (5.5 mV) at 60.87 mW typical; 0.47% at the fast corner's 75.21 mW, 0.46% at the slow corner's 49.11 mW; 0.62% at the fast corner's sustained 104.05 mW |
| Current density | under 70% of the DC limit at 1.25 times | worst 55.5% of that bar at the workload; 74.0% at 1.25 times the fast corner's sustained power (VDD Metal1 rail, `make peak`; 73.9% in run 31) | worst 55.5% of the bar at the workload; 74.0% at 1.25 times the fast corner's sustained power (VDD Metal1 rail, `make eco-peak`) | worst 40.1% of the bar (VSS Metal1 rail); 45.0% and 36.2% at 1.25 times the fast and slow corners' own power; 71.8% at 1.25 times the fast corner's sustained 105.63 mW | worst 59.1% of the bar (VDD Metal1 rail); 66.0% and 53.4% at 1.25 times the fast and slow corners' own power; 93.5% at 1.25 times the fast corner's sustained power (`make cp-peak`) |
| DRC, LVS | clean | 0 markers, LVS clean, 0 router violations; TM2.bR at no place (`make top-metal2`) | 0 markers, LVS clean, 0 router violations; TM2.bR at no place | 0 markers, LVS clean, 0 router violations; TM2.bR at no place | 0 markers, LVS clean, 0 router violations; TM2.bR at no place |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 (default draw); 29 of 30, 17 of 20 (`--seed 2`), 27 of 30, 17 of 20 (`--seed 1`), 30 of 30, 18 of 20 (`--seed 3`) on `ba9a6af` with run `bist_faults` | 28 of 30, 18 of 20 (default draw) | 28 of 30, 18 of 20 (default draw) | 28 of 30, 18 of 20 (default draw) |
| Coverage | 90% lines and branches | 99.3% lines, 98.8% branches | 99.3% lines (992 of 999), 98.8% branches (414 of 419) | 99.3% lines (995 of 1,002), 98.6% branches (412 of 418) | 99.3% lines (995 of 1,002), 98.6% branches (412 of 418) |
| Power at the workload, typical corner | release 2.0 at most 80.0 mW | 88.29 mW; 107.54 mW at sustained 100 Msps | 88.30 mW; 107.55 mW at sustained 100 Msps | 62.36 mW (`power_mw`), 1.236 times at the fast corner, 0.806 times at the slow corner | 60.87 mW (`power_mw`, goal 80.0 mW), 1.236 times at the fast corner, 0.807 times at the slow corner; 83.80 mW at sustained 100 Msps |

The IR drop and current density bars are judged at 1.25 times the fast
corner's power at sustained 100 Msps, the highest case measured (integration
notes, section Power and supply grid); sign-off's own `ir` check also judges
the drop at the workload's average against 1.6%.

## Building and testing

The project needs the machine's EDA tools on `PATH`: `signoff` (the project's
sign-off command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), ImageMagick for the IR and current maps, and Python 3, with the
IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and may be a link to
a cache folder.

The test command is

    make ci

which runs the sign-off checks on the sources (`lock`, `design`, `bench`,
`coverage`, `mutants`), the model's self-test, the own checks (threshold
latency, BIST fault detection, the macro models against the kit's, four-state
reset, each also shown failing on a bad input), the flow through placement
with its constraint and supply checks, the early sign-off on the placed
database, the floorplan check, the bad cases of the pin list comparison, of
the ECO copy, of the current density check and of the TopMetal2 space check,
sign-off's `lock`, `design` and `bench` of the release 1.2
configuration on the patched copy, the same for release 2.0 with the bad cases
of its patch, the low_power variant through placement with its constraint,
supply and floorplan checks and the early sign-off on its placed database,
sign-off's `lock`, `design` and `bench` of release 3.0, its pin list against
release 1.1's with a bad case, the compact variant through placement with its
constraint, supply and floorplan checks and the early sign-off on its placed
database, release 3.0's floorplan bars failing
on a grown die, the spare cell checks with their bad cases, and a check that
the checkout is left unchanged. `.ci/run` calls it.

    make signoff

builds the whole chip from a clean checkout: the flow to detailed routing, the
post-route ECO, the GDS with seal ring and fill, then the pin list, the whole
sign-off run, the gate-level scan shift, BIST and four-state runs on the final
netlist, the clock tree, macro pin, current density, latency and floorplan
checks, the hand-off views, the supply at sustained 100 Msps (`make peak`) and
the TopMetal2 space beside wide lines on the streamed chip (`make
top-metal2`), and checks that the checkout is left as it
was. Every check runs even after a failure, and the target fails if any does.
It took 1 h 55 min on 8 threads in run 14 and 1 h 40 min in run 15
(`FLOW_THREADS`, `SIGNOFF_THREADS`). This is release 1.1.

    make eco-signoff

builds release 1.2 on top of it: release 1.1's stages where their inputs
changed (none, after `make signoff`), the patched sources, their synthesis
into the variant `skip_empty`, the ECO script `eco/skip_empty.tcl` on release
1.1's final database, the GDS with seal ring and fill, the whole sign-off run
of `signoff/meilen_bd_skip_empty.toml`, and the same own checks on the ECO's
layout, in work folders of their own. It took 55 min on 6 threads in run 15.
    make low-power-signoff

builds release 2.0 in the same checkout: the release 1.2 copy with
`power/low_power.patch` (`make lp-src`), the flow variant `low_power` to
detailed routing with the gates split and balanced by tap zone, the post-route
ECO into `low_power_eco`, the GDS with seal ring and fill, the whole sign-off
run of `signoff/meilen_bd_low_power.toml` (goal `power_mw` at most 80.0 mW),
and the own checks on its layout, with power, IR drop and current density at
the fast and slow corners. Its first sign-off run lacks a record, which
`signoff run signoff/meilen_bd_low_power.toml --release --record` writes.

    make compact-signoff

builds release 3.0 in the same checkout: release 2.0's sources (`make
lp-src`), the flow variant `low_power_compact` on the compact outline with its
spare cells, the ECO into `low_power_compact_eco`, the GDS, the whole sign-off
run of `signoff/meilen_bd_compact.toml` (goals `die_area_um2` at most
4,650,000 um2 and `power_mw` at most 80.0 mW), and the own checks on its
layout: pin list against release 1.1's, spare cells and their table, power, IR
drop and current density at the fast and slow corners and at sustained
100 Msps, and release 3.0's floorplan bars. Like release 2.0, its first
sign-off run lacks a record, which a run of its own writes.

Pictures go to `build/pictures` (`build/pictures/skip_empty` for release
1.2), and `make record-pictures` copies one set into `runs/` for the run whose
figures are committed, as `SIGNOFF_RECORD=--record` does for the figures.

| Target | What it does |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench`, `make mutants`, `make coverage` | sign-off's design, bench, mutant and coverage checks |
| `make own-tests` | latency, BIST fault, macro model and four-state checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route` | flow stages, each saving its database under `build/flow` |
| `make eco`, `make chip FLOW_VARIANT=eco` | post-route ECO and the final GDS |
| `make eco-src`, `make eco-src-bad` | the release 1.2 sources and cases, `eco/skip_empty.patch` applied to a copy in `build/eco/skip_empty/src`, or a broken patch shown failing |
| `make views` | GDS, abstract LEF, netlists, Liberty, SPEF and SDC of the final layout in `build/views`, each read back |
| `make pin-list`, `make pin-list-update` | pin list of the layout against `doc/meilen_bd_pins.csv` (generated), or rewriting it |
| `make unit-image`, `make route-image`, `make record-pictures` | the layout pictures in `build/pictures`, and their copy into `runs/` |
| `make eco-bench` | sign-off's lock, design and bench checks of the release 1.2 configuration on the patched copy |
| `make eco-paths`, `make eco-image` | the worst paths through the ECO's cells, on its sign-off parasitics, and pictures of the changed regions |
| `make lp-src`, `make lp-src-bad`, `make lp-bench` | the release 2.0 sources in `build/low_power/src`, patches outside `rtl/*.sv` and the file list shown failing, and sign-off's lock, design and bench of release 2.0 |
| `make low-power-place`, `make lp-ci-flow` | the low_power variant through placement, and its CI checks |
| `make power-estimate` | power at the workload of a placed or tree database (`ESTIMATE_ODB`), from release 1.2's sign-off activity |
| `make lp-corner-fast`, `make lp-corner-slow`, `make lp-corner-power` | release 2.0's power, IR drop and current density at a corner, and each corner against 1.25 times typical |
| `make power-breakdown`, `make power-breakdown-bad` | power at the workload by group, by unit and for the clock gating candidates, from sign-off's power check inputs in `POWER_SIGNOFF_OUT` (`build/signoff/skip_empty` by default, runs/power_release_1_2.rst), or a changed activity shown failing |
| `make lp-peak-typ`, `make lp-peak-fast`, `make lp-peak-power`, `make lp-peak-power-bad`, `make cp-peak` | power over the workload's saturated interval (sustained 100 Msps) at the typical and fast corners, with IR drop and current density at the fast figure, for release 2.0 (or release 3.0 with `cp-peak`), and the report check shown failing |
| `make compact-place`, `make cp-ci-flow`, `make cp-bench`, `make cp-ci-spares` | release 3.0's variant through placement with its CI checks, sign-off's lock, design and bench of its configuration, and the spare checks on the placed database |
| `make compact-pin-list`, `make compact-pin-list-bad` | release 3.0's pin list against release 1.1's in every column but the bond coordinates, and a list with two pads swapped shown failing |
| `make check-floorplan-compact-bad` | release 3.0's floorplan bars failing on a die grown by 100 um |
| `make cp-corner-fast`, `make cp-corner-slow`, `make cp-corner-power` | release 3.0's power, IR drop and current density at the fast and slow corners |
| `make current-density`, `make current-density-bad` | current density of the supply nets against 70% of the DC limit at 1.25 times sign-off's currents, with drop and current pictures, and three hand-made sets on the placed grid, one passing and two failing (a Via1 array and a slanted segment on the pad ring's bus); CI runs the bad cases |
| `make top-metal2`, `make top-metal2-bad` | the kit's TopMetal2 space beside a line wider than 5.0 um (TM2.bR, which sign-off's decks do not report) on the streamed chip (`TOP_METAL2_GDS`), and a case with two such places shown failing; every release's own checks run it, CI runs the bad case |
| `make clock-tree-parasitics-bad`, `make clock-tree-unloaded-bad` | the clock-tree check failing on a net without parasitics and on an unloaded clock buffer |
| `make spare-cells`, `make spare-cells-bad`, `make spare-table` | release 3.0's spare cells on a layout (`SPARES_ODB`, by default the final one), bad cases with an output on a working net and an open input shown failing, and the table `doc/meilen_bd_compact_spares.csv` (generated) |

## Documents

- `doc/specification.rst`: the detection arithmetic, units, budgets, clocks,
  modes, floorplan and grid.
- `doc/interface.rst`: pins, descriptor, SPI, registers, resets and BIST.
- `doc/integration.rst`: pad ring, clocks, resets, board load, pin timing,
  power, scan, BIST and the test-floor procedure.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: bench runs, own tests, mutants, coverage and the
  gate-level runs.
- `doc/signoff_checks.rst`: the project's own layout checks.
- `runs/`: the runs table (`runs/runs.rst`) and a record of each run that
  decided something.

## Closed and open

Closed in this round:

- `meilen_bd:drc:rule/TM2.bR`, 2 places of "min. space beside a TopMetal2
  line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um" at
  (973.44, 346.88) and (973.44, 2465.44) um: the gaps between the core
  ring's two TopMetal2 lines on its south and north sides, 3.0 um. The
  ring's TopMetal2 sides now stand 5.0 um apart in every release
  (`9bd1dbe`), and `make top-metal2`, part of each release's own checks,
  finds the rule met at every place on runs 32 to 34's chips. On the old
  ring's wires the check finds the same two places, and `make
  top-metal2-bad`, in CI, shows it failing on a case with two such places.
  The kit's deck and the flow's maximal deck report nothing on two 10 um
  lines 3.0 um apart, so sign-off, which runs the kit's decks, does not see
  the rule; the own check stands in for it (runs/top_metal2_ring.rst).
- Release 1.2 is built from one commit in one clean checkout end to end
  (run 32), where its earlier build of record (run 31) came from two
  commits.

Earlier rounds (runs/closing_runs.rst, runs/closure_by_class.rst,
runs/release_3_0.rst, runs/peak_load_release_1_1.rst) closed setup and hold
at every corner, the gate-level scan shift test, the report registers' hold,
the ECO's repair rounds, the own clock-tree check, the hand-off views, the
committed pin list, release 3.0 on its compact die (the design review's rows
DR-28 to DR-38) and its grid at peak load (93.5% of the current bar),
release 2.0 at sustained 100 Msps (71.8%, runs/peak_load_release_2_0.rst),
and releases 1.1 and 1.2 at sustained 100 Msps: release 1.1's first layout
failed the current bar there (112.9% on a VSS Metal1 rail, run 27), and its
present layout has vertical straps 54.57 um apart, a sample history channel
of 24 rows, and an ECO that sizes for slew and delays the reset
synchronizers' resets for removal in scan shift (73.9% in run 31, 74.0% in
run 32).

Open:

- Release 3.0's setup slack is +0.076 ns at the slow corner, on the drain's
  `hold_valid_q` (an `sdfrbpq_1` driving 208 fF) into `hold_q[18]`; the ECO's
  estimate was +0.242 ns and run 23's layout had +0.618 ns there. It meets
  the bar with sign-off's 0.2 ns of clock uncertainty inside it. Its skew at
  the slow corner is 0.531 ns against 0.6 ns.
- The mutants listed in the verification document as unobservable at the
  pins are argued, not proved. With the project's macro models, sign-off no
  longer sets aside two idle-pin mutants (default draw `mbist wen_q` never
  reset, `--seed 1` `drain dropped_q` loaded during a restart), which now
  count as survivors; the bars still pass in every release.
- Scan shift hold at the fast corner is +0.016 ns in release 2.0, whose
  layout is kept (+0.038 ns in release 1.1's present layout). Release 2.0's setup
  slack is +0.063 ns at the slow corner and its insertion delay 3.472 ns,
  0.028 ns under the bar.
- One clock-tree buffer (`clkbuf_1_0__f_clock_tap_channel_0_1_out`) drives
  no load in releases 1.1, 1.2 and 2.0, listed by their targets as a known
  exception; release 1.1's present layout has it too.
- No ATPG and no capture pattern exist; only scan shift is tested.
- In release 1.2's `[frozen]` table the one `except` is the new register,
  which is a new sink of the clock tree. The fill removed under the new cells
  needs no entry, since the check does not count fill, and an entry for it
  fails as matching no change.

Releases:

- Release 1.1 is commit `9bd1dbe` with the layout of run 32. Its sign-off
  run wrote the record (`SIGNOFF PASS meilen_bd: 29 passed`), and `signoff
  run signoff/meilen_bd.toml -j 4 --release` on run 32's build gave
  `SIGNOFF PASS meilen_bd: 30 passed` (record 19 of 19). It has no `skip_empty` bit. Its layouts of runs 14 and 31
  are replaced: the first fails the current bar at sustained 100 Msps, and
  both have the ring's TopMetal2 sides 3.0 um apart.
- Release 1.2 is commit `9bd1dbe` with the ECO layout of run 32 on release
  1.1's layout, built end to end in that one clean checkout. Its sign-off run
  wrote the record (`SIGNOFF PASS meilen_bd-skip_empty: 30 passed`), and
  `signoff run signoff/meilen_bd_skip_empty.toml -j 6 --release` on that
  build gave `SIGNOFF PASS meilen_bd-skip_empty: 31 passed` (record 19 of
  19). Its layouts of runs 15 and 31 are replaced.
- Release 2.0 is commit `9bd1dbe` with the layout of run 33. Its sign-off
  run wrote the record (`SIGNOFF PASS meilen_bd-low_power: 29 passed`), and
  `signoff run signoff/meilen_bd_low_power.toml -j 4 --release` on run 33's
  build gave `SIGNOFF PASS meilen_bd-low_power: 30 passed` (record 19 of 19).
- Release 3.0 is commit `9bd1dbe` with the layout of run 34. Its sign-off
  run wrote the record (`SIGNOFF PASS meilen_bd-compact: 29 passed`), and
  `signoff run signoff/meilen_bd_compact.toml -j 4 --release` on run 34's
  build gave `SIGNOFF PASS meilen_bd-compact: 30 passed` (record 19 of 19).
- The open items above go with the releases they name. Each release's
  earlier layout (runs 31, 20 and 26) had the ring's TopMetal2 sides 3.0 um
  apart and is replaced.

CI: a clean clone of `481b496` ran `.ci/run` with an empty HOME at its
default 8 threads and passed, `checks: 26 passed, 0 failed`, in 1,830 s
(31 min), beside runs 32 and 33's builds. The commits after it change
documents and records only.
