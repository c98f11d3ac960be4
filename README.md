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

The design is **signed off by the sign-off command** on run 10: `SIGNOFF PASS
meilen_bd: 29 passed` (lock, frozen, levels, faults and record not applicable),
recorded in `runs/signoff.csv` and `runs/closure_by_class.rst`. Run 10 was
built by `make signoff` from a clean checkout of `1d40f39`, whose ECO stage
stopped; its ECO, chip GDS and checks were rebuilt twice from the same routed
database, the last time at commit `5a702bd`. It is therefore not one
end-to-end `make signoff`, and `make signoff` itself still fails on one own
check: the gate-level scan shift test misses on chain 7 (see Open). The
figures below come from run 10 unless the row says otherwise.

RTL freeze was declared at `b8c908b`. One RTL change followed, with a report
as its reason: `1d40f39` registers the estimator's window read data, since
every routed layout missed setup on that path (runs/closure_by_class.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 137.5 MHz (7.272 ns) | setup slack +0.135 ns (func, mbist, slow), +4.18 ns (scan_shift) | run 10 |
| Setup and hold, every mode and corner | met | worst hold +0.057 ns (func, fast), +0.019 ns (scan_shift, fast) | run 10 |
| Throughput | one sample per core cycle, no FIFO overrun | `sample_overruns` 0 | run 10, bench run `workload` |
| Report rate | one descriptor per 16 core cycles | 16.00 | run 10, bench run `workload` |
| FIFO output to threshold decision | at most 11 core cycles | 7 | run 10, `make latency` |
| Instances | about 32,000 (ceiling 64,000) | 46,379 cells after synthesis, 54,182 placed (with clock tree, repair, scan hold and tap cells); the plan's figure was low, see doc/specification.rst | run 10 |
| Utilization, outline | 53%, die at most 5,478,000 um2 | 54.76% routed, core 1,227.84 x 2,086.56 um, die 1,948 x 2,812 um (5,477,776 um2) | run 10 |
| Insertion delay, skew | 3.5 ns, 0.6 ns | 3.282 ns and 0.454 ns at the slow corner (0.22 ns and 0.15 ns of margin) | run 10, `make clock-tree` |
| Port budgets, port skew | sample 1.0/4.5 ns, report 6.5 ns, SPI 40%, skew 1.2 ns | met, port skew 0.81 ns | run 10 |
| Clock slew | 150 ps at typical | 56 ps | run 10 |
| Static IR drop | 1.6% at the workload's power | 0.74% (8.9 mV) at 87.8 mW | run 10 |
| Current density | under 70% of the DC limit at 1.25 times | worst 81.5% of that bar (VSS Metal1 rail) | run 10, `make current-density` |
| DRC, LVS | clean | 0 markers, LVS clean, 0 router violations | run 10 |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 (default draw); 27 of 30, 18 of 20 (`--seed 1`) | run 10; `--seed 1` on `bd8c1c6` |
| Coverage | 90% lines and branches | 99.3% lines, 98.8% branches | run 10 |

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
latency, BIST fault detection, four-state reset, each also shown failing on a
bad input), the flow through placement with its constraint and supply checks,
the early sign-off on the placed database, the floorplan check and the pin list
comparison's bad case. `.ci/run` calls it.

    make signoff

builds the whole chip from a clean checkout: the flow to detailed routing, the
post-route ECO, the GDS with seal ring and fill, then the pin list, the whole
sign-off run, the gate-level scan shift, BIST and four-state runs on the final
netlist, the clock tree, macro pin, current density, latency and floorplan
checks, and the hand-off views. Every check runs even after a failure, and the
target fails if any does. It takes about 2 hours on 8 threads
(`FLOW_THREADS`, `SIGNOFF_THREADS`).

| Target | What it does |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench`, `make mutants`, `make coverage` | sign-off's design, bench, mutant and coverage checks |
| `make own-tests` | latency, BIST fault and four-state checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route` | flow stages, each saving its database under `build/flow` |
| `make eco`, `make chip FLOW_VARIANT=eco` | post-route ECO and the final GDS |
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

Closed in this round (runs/closure_by_class.rst): setup at the slow corner, by
a register on the estimator's read path after a placement region and ECO
changes failed; scan shift hold on the tester pins and into the synchronizers;
the slew of the `test_mode` net; the scan shift port skew of the report
divider; the own clock-tree check on the final layout with sign-off's
parasitics; the `--seed 1` mutant draw (27 of 30); the hand-off views, read
back by their consumers (`make views`); the committed pin list, compared by
`make pin-list` and by sign-off's `rebuilt` check.

Open:

- The gate-level scan shift test fails on chain 7 of the final netlist (first
  bit one cycle early, 341 of 709 bits wrong). The cause is not confirmed; a
  race in the delay-free models at the report divider, whose clock passes
  fewer cells than its neighbours', is suspected. Sign-off's scan shift timing
  passes.
- The report registers carry 99 hold delay cells (40 before the divider moved
  to the trunk), because the flow's hold repair reads two corners at once.
- Run 10 rebuilt its ECO and later stages from an earlier routed database, so
  no single `make signoff` from a clean checkout has yet passed end to end.
- A probe of the views found that sign-off's SPEF, read with `|` as its
  divider, leaves clock buffers whose names hold an escaped slash without
  parasitics in a plain OpenSTA session. Sign-off's own parasitics check
  passes; whether sign-off times those nets with their wires was not checked.
- Five mutants of the `--seed 1` draw and one of `--seed 3` survive; the
  verification document gives the reason for each.

Release 1.0 is commit `5a702bd` with the layout of run 10: `signoff run
--release` on that build gave `SIGNOFF PASS meilen_bd: 30 passed`
(runs/release_1_0.rst). The open items above go with it.
