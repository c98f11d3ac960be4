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

The design is **signed off by the sign-off command** on run 14, one `make
signoff` from a clean checkout of commit `f00f64d` at 8 threads
(`FLOW_THREADS=8 SIGNOFF_THREADS=8`), which ended with exit status 0 after
1 h 55 min: `SIGNOFF PASS meilen_bd: 29 passed` (lock, frozen, levels, faults
and record not applicable) and `checks: 11 passed, 0 failed` for the own
checks on the final layout. The figures are recorded in `runs/signoff.csv`
and `runs/closing_runs.rst`, and the figures below come from run 14 unless the
row says otherwise.

RTL freeze was declared at `b8c908b`. One RTL change followed, with a report
as its reason: `1d40f39` registers the estimator's window read data, since
every routed layout missed setup on that path (runs/closure_by_class.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 137.5 MHz (7.272 ns) | setup slack +0.208 ns (func, mbist, slow), +4.51 ns (scan_shift) | run 14 |
| Setup and hold, every mode and corner | met | worst hold +0.055 ns (func, fast), +0.016 ns (scan_shift, fast) | run 14 |
| Throughput | one sample per core cycle, no FIFO overrun | `sample_overruns` 0 | run 14, bench run `workload` |
| Report rate | one descriptor per 16 core cycles | 16.00 | run 14, bench run `workload` |
| FIFO output to threshold decision | at most 11 core cycles | 7 | run 14, `make latency` |
| Instances | about 32,000 (ceiling 64,000) | 46,379 cells after synthesis, 54,133 placed (with clock tree, repair, scan hold and tap cells); the plan's figure was low, see doc/specification.rst | run 14 |
| Utilization, outline | 53%, die at most 5,478,000 um2 | 54.73% routed, core 1,227.84 x 2,086.56 um, die 1,948 x 2,812 um (5,477,776 um2) | run 14 |
| Insertion delay, skew | 3.5 ns, 0.6 ns | 3.287 ns and 0.457 ns at the slow corner (0.213 ns and 0.143 ns of margin) | run 14, `make clock-tree` |
| Port budgets, port skew | sample 1.0/4.5 ns, report 6.5 ns, SPI 40%, skew 1.2 ns | met, port skew 0.94 ns | run 14 |
| Clock slew | 150 ps at typical | 55 ps | run 14 |
| Static IR drop | 1.6% at the workload's power | 0.74% (8.9 mV) at 87.8 mW | run 14 |
| Current density | under 70% of the DC limit at 1.25 times | worst 81.4% of that bar (VSS Metal1 rail) | run 14, `make current-density` |
| DRC, LVS | clean | 0 markers, LVS clean, 0 router violations | run 14 |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 (default draw); 27 of 30, 18 of 20 (`--seed 1`); 30 of 30, 18 of 20 (`--seed 3`) | default in run 14; seeds 1 and 3 on `70b5810` with case `loud` |
| Coverage | 90% lines and branches | 99.3% lines, 98.8% branches | run 14 |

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
reset, each also shown failing on a bad input), the flow through placement with its constraint and supply checks,
the early sign-off on the placed database, the floorplan check, and the bad
cases of the pin list comparison and of the ECO copy. `.ci/run` calls it.

    make signoff

builds the whole chip from a clean checkout: the flow to detailed routing, the
post-route ECO, the GDS with seal ring and fill, then the pin list, the whole
sign-off run, the gate-level scan shift, BIST and four-state runs on the final
netlist, the clock tree, macro pin, current density, latency and floorplan
checks, and the hand-off views. Every check runs even after a failure, and the
target fails if any does. It took 1 h 55 min on 8 threads in run 14
(`FLOW_THREADS`, `SIGNOFF_THREADS`).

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
| `make unit-image`, `make route-image` | the layout pictures in `runs/` |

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

Closed in this round (runs/closing_runs.rst): the gate-level scan shift test
on chain 7, whose failure was a race of the kit's zero-delay cell models at
the early-clocked report divider (the gate-level runs now give every register
output 0.1 ns); the report registers' hold, now repaired one corner at a time
with 36 cells where the two-corner repair put 117; the ECO's setup and
capacitance misses after its own route, by repair rounds on the extracted
route; one `make signoff` from a clean checkout passing end to end (run 14);
the `--seed 3` survivor at `cfar.sv` line 56, caught by case `loud`. In a
session that reads run 10's layout and SPEF as sign-off's timing scripts do,
every net with a load carried parasitics, so the escaped-slash finding of the
views probe is limited to a plain OpenSTA session with `|` as divider.

Earlier rounds (runs/closure_by_class.rst) closed setup at the slow corner,
scan shift hold, the slew of `test_mode`, the divider's scan shift port skew,
the own clock-tree check with sign-off's parasitics, the hand-off views and the
committed pin list.

Open:

- Five mutants of the `--seed 1` draw and the survivors listed for the
  default and other draws are argued unobservable at the pins; the
  verification document gives the reason for each. No formal proof of their
  equivalence was run.
- Scan shift hold at the fast corner is +0.016 ns, thin against the ECO's
  hold margin of 0.03 ns.
- One clock-tree buffer drives no load and was left in.
- No ATPG and no capture pattern exist; only scan shift is tested.

Release 1.1 is commit `f00f64d` with the layout of run 14: `signoff run
--release` on that build gave `SIGNOFF PASS meilen_bd: 30 passed`
(runs/release_1_1.rst). Release 1.0 (commit `5a702bd`, the layout of run 10,
runs/release_1_0.rst) is replaced by it. The open items above go with it.
