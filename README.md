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

The design has two releases. Release 1.1 is the base design, and release
1.2 adds `CTRL.skip_empty` (no descriptor for an empty slot, see the interface
document) as an ECO on release 1.1's final layout. Both are **signed off by
the sign-off command**.

- Release 1.1 was signed off on run 14, one `make signoff` from a clean
  checkout of commit `f00f64d` (runs/closing_runs.rst). Run 15, one `make
  signoff` from a clean checkout of commit `6a930b6` at 8 threads
  (`FLOW_THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`), rebuilt it
  with exit status 0 after 1 h 40 min: `SIGNOFF PASS meilen_bd: 29 passed`
  (lock, frozen, levels, faults and record not applicable) and `checks: 12
  passed, 0 failed`. Every recorded figure came out as run 14's, so
  `runs/signoff.csv` is unchanged for `meilen_bd`.
- Release 1.2 was built by `make eco-signoff` in run 15's checkout, started
  once release 1.1's final database was written and run beside the rest of
  that run, at commit `bd88cc3` (only the ECO's scripts differ from
  `6a930b6`), at 6 threads, with exit status 0 after 55 min: `SIGNOFF PASS
  meilen_bd-skip_empty: 30 passed` (lock, levels, faults and record not
  applicable) and `checks: 12 passed, 0 failed` on the ECO's layout
  (runs/eco_skip_empty.rst).

- Run 16 repeated both from one clean checkout of commit `f295a5c`, with
  the figures of `runs/signoff.csv` compared and not rewritten: `make
  signoff` at 8 threads ended with exit status 0 after 1 h 32 min (`SIGNOFF
  PASS meilen_bd: 30 passed`, record 19 of 19, `checks: 12 passed, 0
  failed`), and `make eco-signoff`, started in the same checkout once release
  1.1's final database was written, ended with exit status 0 after 56 min
  at 6 threads (`SIGNOFF PASS meilen_bd-skip_empty: 31 passed`, record 19
  of 19, `checks: 14 passed, 0 failed`, with the ECO path report and
  pictures). Every figure equals run 15's.

The figures below come from run 14 for release 1.1 and from run 15 for
release 1.2 unless a row says otherwise.

RTL freeze was declared at `b8c908b`. One RTL change followed, with a report
as its reason: `1d40f39` registers the estimator's window read data, since
every routed layout missed setup on that path (runs/closure_by_class.rst).
The RTL is now locked, and release 1.2's RTL change lives only in
`eco/skip_empty.patch`.

## Targets and results

| Target | Specification | Release 1.1 (run 14, run 15 the same) | Release 1.2 (run 15) |
|---|---|---|---|
| Core clock | 137.5 MHz (7.272 ns) | setup slack +0.208 ns (func, mbist, slow), +4.51 ns (scan_shift) | +0.205 ns (func, mbist, slow), +4.45 ns (scan_shift) |
| Setup and hold, every mode and corner | met | worst hold +0.055 ns (func, fast), +0.016 ns (scan_shift, fast) | +0.055 ns (func, fast), +0.016 ns (scan_shift, fast) |
| Throughput | one sample per core cycle, no FIFO overrun | `sample_overruns` 0 (bench run `workload`) | 0 |
| Report rate | one descriptor per 16 core cycles | 16.00 (bench run `workload`) | 16.00 |
| FIFO output to threshold decision | at most 11 core cycles | 7 (`make latency`) | 7, on the patched RTL |
| Instances | about 32,000 (ceiling 64,000) | 46,379 cells after synthesis, 54,133 placed (with clock tree, repair, scan hold and tap cells); the plan's figure was low, see doc/specification.rst | 54,147 placed: 13 added by the ECO (12 logic cells and a buffer), one antenna diode and 10 fill cells |
| Utilization, outline | 53%, die at most 5,478,000 um2 | 54.73% routed, core 1,227.84 x 2,086.56 um, die 1,948 x 2,812 um (5,477,776 um2) | 54.74%, outline unchanged |
| ECO part | at most 100 cells added, none moved or removed | | 13 added, 0 moved, 0 removed, 0 resized, 42 nets rerouted |
| Insertion delay, skew | 3.5 ns, 0.6 ns | 3.287 ns and 0.457 ns at the slow corner (0.213 ns and 0.143 ns of margin) (`make clock-tree`) | the same, with 4,745 sinks for 4,744 |
| Port budgets, port skew | sample 1.0/4.5 ns, report 6.5 ns, SPI 40%, skew 1.2 ns | met, port skew 0.94 ns | met |
| Clock slew | 150 ps at typical | 55 ps | met |
| Static IR drop | 1.6% at the workload's power | 0.74% (8.9 mV) at 87.8 mW typical; 0.76% at the fast corner's 108.9 mW, 0.74% at the slow corner's 70.4 mW (runs/power_corners.rst) | 0.74% (8.9 mV) at 87.8 mW |
| Current density | under 70% of the DC limit at 1.25 times | worst 81.4% of that bar (VSS Metal1 rail); 91.4% and 73.1% at 1.25 times the fast and slow corners' own power (`make current-density`) | 81.4% |
| DRC, LVS | clean | 0 markers, LVS clean, 0 router violations | 0 markers, LVS clean, 0 router violations |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 (default draw, run 15); 29 of 30, 17 of 20 (`--seed 2`), 27 of 30, 17 of 20 (`--seed 1`), 30 of 30, 18 of 20 (`--seed 3`) on `ba9a6af` with run `bist_faults` | 28 of 30, 18 of 20 (default draw) |
| Coverage | 90% lines and branches | 99.3% lines, 98.8% branches | 99.3% lines (992 of 999), 98.8% branches (414 of 419) |

The fast corner's power is 1.240 times the typical figure, under the factor of
1.25 that the IR drop and current density bars allow for, and the slow
corner's is 0.80 times (runs/power_corners.rst, doc/integration.rst).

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
database, the floorplan check, the bad cases of the pin list comparison and
of the ECO copy, sign-off's `lock`, `design` and `bench` of the release 1.2
configuration on the patched copy, and a check that the checkout is left
unchanged. `.ci/run` calls it.

    make signoff

builds the whole chip from a clean checkout: the flow to detailed routing, the
post-route ECO, the GDS with seal ring and fill, then the pin list, the whole
sign-off run, the gate-level scan shift, BIST and four-state runs on the final
netlist, the clock tree, macro pin, current density, latency and floorplan
checks, and the hand-off views, and checks that the checkout is left as it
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
| `make power-breakdown`, `make power-breakdown-bad` | power at the workload by group, by unit and for the clock gating candidates, from sign-off's power check inputs in `POWER_SIGNOFF_OUT` (`build/signoff/skip_empty` by default, runs/power_release_1_2.rst), or a changed activity shown failing |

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

- Release 1.2, the `skip_empty` ECO (runs/eco_skip_empty.rst): the change is
  specified in the interface and specification documents, and its RTL,
  model and testbench changes are `eco/skip_empty.patch`, which `make
  eco-src` applies to a copy. The patched bench adds run `skip_empty` (bit on
  and off over slots with and without records, writes in mid-stream and 2
  cycles before to 2 after a close, empty slots with `dropped` set,
  `SLOT_COUNT`, `DESC_COUNT`, read-back). The layout change is a hand ECO on
  release 1.1's final database, proved by sign-off's `equiv` and `rtl`
  against the patched RTL, and signed off with its own configuration, which
  includes the locked limits. Four trials on run 14's database found and
  mended a long branch on the `close` net, the new register missing from the
  scan chains and the scan enable fanout.
- A BIST run with planted faults in the sign-off bench (`bist_faults`): the
  SRAM models lay stuck-at cells from a list over the kit's behavioral core,
  and BIST must name exactly the faulty macros. The two `--seed 2` mbist
  mutants that were argued unreachable are caught by it.
- Power, IR drop and current density at the fast and slow corners
  (runs/power_corners.rst): both corners' power lies under 1.25 times the
  typical figure, and both pass the bars at 1.25 times their own power too.
- A build no longer writes into `runs/`: pictures go to `build/pictures`, and
  `make signoff`, `make eco-signoff` and CI fail if the checkout changed.

Earlier rounds (runs/closing_runs.rst, runs/closure_by_class.rst) closed
setup and hold at every corner, the gate-level scan shift test, the report
registers' hold, the ECO's repair rounds, the own clock-tree check, the
hand-off views and the committed pin list.

Open:

- The mutants listed in the verification document as unobservable at the
  pins are argued, not proved. With the project's macro models, sign-off no
  longer sets aside two idle-pin mutants (default draw `mbist wen_q` never
  reset, `--seed 1` `drain dropped_q` loaded during a restart), which now
  count as survivors; the bars still pass.
- Scan shift hold at the fast corner is +0.016 ns, thin against the ECO's
  hold margin of 0.03 ns, in both releases.
- One clock-tree buffer drives no load and was left in.
- No ATPG and no capture pattern exist; only scan shift is tested.
- In release 1.2's `[frozen]` table the one `except` is the new register,
  which is a new sink of the clock tree. The fill removed under the new cells
  needs no entry, since the check does not count fill, and an entry for it
  fails as matching no change.

Releases:

- Release 1.1 is commit `f00f64d` with the layout of run 14
  (runs/release_1_1.rst). `signoff run --release` on run 15's rebuild, with
  the configuration of `6a930b6` (which adds run `bist_faults`), gave
  `SIGNOFF PASS meilen_bd: 30 passed`. It has no `skip_empty` bit.
- Release 1.2 is commit `bd88cc3` with the ECO layout of run 15:
  `signoff run signoff/meilen_bd_skip_empty.toml --release` on that build
  gave `SIGNOFF PASS meilen_bd-skip_empty: 31 passed` (runs/release_1_2.rst).
  Release 1.0 (commit `5a702bd`, runs/release_1_0.rst) is replaced. The open
  items above go with both releases.

CI (`.ci/run` on a clean clone with an empty HOME) passed 15 checks, 0
failed: on `7c66783` in 9.4 min at 4 threads, and on `94da9fd`, whose later
commits change only documents, at 8 threads.
