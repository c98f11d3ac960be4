# meilen-bd

meilen-bd is a random-access burst detector for satellite return-link hubs. It
takes one return carrier as 8-bit complex samples at 100 Msps, correlates every
sample against the network's QPSK preamble, tests the correlation against a
CFAR threshold, resolves the crossings into peaks, estimates each burst's
arrival time to 1/16 sample, its power and its SNR, and reports the bursts of
each slot as 64-bit descriptors on a byte-wide bus. A host configures it over
SPI. The chip is built in IHP SG13G2 at a core clock of 137.5 MHz, with seven
SRAM macros and a ring of 57 pads, implemented flat as one level `meilen_bd`.

![routed design](runs/meilen_bd_route.png)

The design is **not signed off**. The last whole sign-off run (run 7 in
runs/signoff_closure.rst, on the ECO layout of the flow scripts of commit
`fd669af`) passed DRC, LVS, clocks, electrical, IR drop and 20 more checks,
and missed func and mbist setup at the slow corner by 0.125 ns and scan shift
hold by 0.133 ns, both listed in `signoff/pending`. The sign-off design is flat,
so its timing is the flat timing.

RTL freeze is declared at commit `b8c908b` (the last RTL change, the
rising-edge `spi_miso`). At freeze the routed layout measures 54.7%
utilization (50.6% placed) in a core of 1,227.84 x 2,086.56 um (aspect 1.70)
and a die of 1,948 x 2,812 um. After freeze an RTL change needs a reason from
a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 137.5 MHz (7.272 ns) | placed func WNS +0.002 ns, TNS 0, slow corner, ideal clocks, 5% OCV | runs/span_choice.rst |
| Throughput | one sample per core cycle, no FIFO overrun | `sample_overruns` 0 | bench run `workload` |
| Report rate | one descriptor per 16 core cycles | `report_cycles_per_descriptor` 16.00 | bench run `workload` |
| FIFO output to threshold decision | at most 11 core cycles | 7 | `make -f tests/Makefile latency` |
| Instances | about 32,000 (ceiling 64,000) | 48,383 standard cells after placement, SPAN = 48 | runs/span_choice.rst |
| Utilization, aspect | 53%, about 1.7 | 50.9% placed (53% expected after tree and repair), core 1,227.84 x 2,086.56 um, aspect 1.70 | runs/span_choice.rst |
| Setup and hold, every mode, slow and fast, OCV | met | run 7: func and mbist setup -0.125 ns (26 endpoints, slow), scan_shift hold -0.133 ns (fast), other modes and corners met | runs/signoff_closure.rst |
| Insertion delay, skew | 3.5 ns, 0.6 ns | 3.31 ns and 0.49 ns at the slow corner after routing | runs/clock_tree_and_scan.rst |
| Port budgets | sample 1.0/4.5 ns, report 6.5 ns, SPI 40% | met in run 7; port skew 0.80 ns | runs/signoff_closure.rst |
| Static IR drop | 1.6% at the workload's power | 0.73% at 87.1 mW (run 6) | runs/signoff_closure.rst |
| Current density | under 70% of the DC limit | pass on run 7's workload currents at 1.25 times: worst strap and via stack under the bar (maps runs/meilen_bd_current_*.png, runs/meilen_bd_ir_*.png) | `make current-density` |
| DRC, LVS | clean | 0 DRC markers, LVS clean, 0 router violations (runs 6 and 7) | runs/signoff_closure.rst |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 (default draw) | `make mutants` |
| Coverage | 90% lines and branches | 99.3% lines, 98.8% branches (run 6); in CI | `make coverage` |

## Building and testing

The project needs the machine's EDA tools on `PATH`: `signoff` (the project's
sign-off command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every result and may be a link to a cache folder.

The test command is

    make ci

which runs the sign-off checks on the sources (`lock`, `design`, `bench`,
`mutants`), the model's self-test, the own checks (threshold latency, BIST
fault detection, four-state reset, each also shown failing on a bad input), the
flow through placement with its constraint and supply checks, the early sign-off
on the placed database and the floorplan check. `.ci/run` calls it.

| Target | What it does |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench` | sign-off's design and bench checks |
| `make mutants`, `make coverage` | sign-off's mutant and coverage checks |
| `make own-tests` | latency, BIST fault and four-state checks |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving its database under `build/flow` |
| `make ci-flow` | placement, flow checks, floorplan check and early sign-off |

## Documents

- `doc/specification.rst`: the detection arithmetic, units, budgets, clocks,
  modes, floorplan and grid.
- `doc/interface.rst`: pins, descriptor, SPI, registers, resets and BIST.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: bench runs, own tests, mutants and coverage.
- `runs/`: the runs table and a record of each run that decided something.

## Open

- Setup at the slow corner misses by 0.125 ns on 26 endpoints after the ECO
  (a string of rebuffer cells from `u_shist/parity_q[1]`), and scan shift
  hold by 0.133 ns on `smp_i[2]`. The ECO now keeps the scan hold cells; a
  whole run on that change was started and had not finished.
- The own clock-tree check (`make clock-tree`) did not produce its figures on
  the ECO layout with sign-off's parasitics, so it fails; sign-off's clocks
  check passes (port skew 0.80 ns, clock slew 78 ps).
- The constraints set no clock-path slew limit, so no own slew script exists.
- `make signoff` has not yet been run from a clean checkout; the figures
  above come from the stages run one by one with the same scripts.
- A mutant draw other than the default (`--seed 1`) catches 25 of 30.
