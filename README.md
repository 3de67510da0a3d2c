# Mitchell-FEQ

Mitchell-FEQ is the upstream equalizer and soft demapper of a coax head-end
receiver, built as one flat ASAP7 hard macro (`feq`) with eight
`fakeram_256x64` SRAMs. It applies each terminal's one-tap equalizer to two
subcarriers a cycle, removes the common phase and phase slope measured on the
pilots, and sends 5-bit max-log LLRs for BPSK to 1024-QAM to the LDPC decoder.
The datapath runs at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, and the APB
slave at 100 MHz.

![Routed layout](runs/release_route.png)

The picture is the routed layout of release 1.0.1, drawn by `make
picture-final` from the database of run 10 (`runs/release_1_0_1.rst`),
which repeats run 9 and drew the same picture byte for byte: table macros
T0 to T3 along the north edge, symbol buffer macros S0 to S3 along the
south edge, standard cells coloured by unit, the keep-out in the north-east
corner and the pins on their edges. The supply mesh is left out.

**Status: release 1.0.1 (commit 6a32ff9) is the signed-off release, and
the block is not complete.** Release 1.2, area and power recovery on the
frozen RTL, was built once (run 13, section "Release 1.2 attempt") and
missed setup, so it is not released and its flow stays off by default
(`FEQ_TREE_STITCH = 0`). With that setting, main runs the steps of
6a32ff9 on a synthesized netlist that is unchanged apart from source
attributes, and run 14 rebuilt run 10's databases after the tree and after
global route instance for instance from run 10's placement. No `make
signoff` of main since 6a32ff9 has been run, so that main's own sign-off
of the 1.0.1 layout rests on this evidence.

Run 10 is the release run of 1.0.1: `make signoff` from a clean checkout
of 6a32ff9 (RTL 406b3b3), then `signoff run signoff/feq.toml --release` on
the same checkout. The sign-off inside `make signoff` gave `SIGNOFF PASS`
(29 passed, `rebuilt` 4 of 4), and the release run gave `SIGNOFF PASS` (30
passed, the record included). The own checks gave `OWN OPEN`, because the
partial-load power target is missed (76.0% of full load at 4 bits a
subcarrier against 65%, `runs/power_partial.rst`). The verdicts and their
lines are in `runs/release_1_0_1.rst` and `runs/release_1_0_1_signoff.txt`.
The commits after 6a32ff9 add the 1.2 flow behind its switch, the
project's own faults in `signoff/feq.toml`, the hold and clock census
(`make hold-census`, `make clock-census`), a tree-order rule in the scan
check for restitched chains, documents, run records and power
measurements.

Release 1.0.1 changes only the hand-off views of release 1.0
(`doc/release.rst`). The LEF of 1.0 obstructs M1 to M4 over the whole
keep-out, so the chip could not place its process monitor there without
editing the abstract. A clean rebuild of 1.0 can also fail `signoff
rebuilt`, because `write_timing_model` emits the two timing groups of
`scan_en` in either order, and the rebuilt model then differs from the
committed one in order alone. In 1.0.1, `make views` leaves the keep-out
free below M5 in the LEF and writes both Liberty models in a fixed order,
and the view check fails on any LEF or database shape below M5 in the
keep-out. The RTL, the routed database and the GDS are those of 1.0. In
run 10 the FF model came out in the other order again and was put back,
and every committed view was rebuilt byte for byte. Release 1.0 (run 9,
`runs/release.rst`) stays buildable from its own checkout of 70a33a1,
with the order caveat above.

**RTL freeze: commit 406b3b3.** From this commit on, an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit. The outline was fixed from the frozen scan netlist at 52% and
1.25:1: core 192.726 x 154.170 um, die 197.046 x 158.490 um (31,229.8 um2).

## Targets and results

The figures come from run 10 (clean checkout of 6a32ff9), recorded in
`runs/release_1_0_1.rst`, `runs/release_1_0_1_signoff.txt` and
`runs/signoff.csv`. The power ratios come from `make check-power` in the
same run. Every figure equals that of run 9, the release run of 1.0, whose
layout run 10 rebuilt instance for instance. The block is flat, so its flat timing is the level's
own timing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 512 cycles a symbol | 512 | bench `workload` |
| Latency, last input to last LLR of a symbol | 600 cycles | 566 | bench `workload`, every symbol |
| Idle input cycles between bursts | 4 | 0 | bench `workload` |
| Setup at SS, 5% OCV, func | 0 ps | +1.4 ps | `signoff` slack |
| Hold at FF, 5% OCV, func and shift | 0 ps | +4.5 ps | `signoff` slack |
| Setup at SS, shift | 0 ps | +616.6 ps | `signoff` slack |
| Clock pin slew at TT | 60 ps | 48.5 ps | `signoff` clocks |
| Port registers around the mean clock arrival | 44.45 ps (5%) | 30.0 ps at SS, 0 of 261 over | `signoff` clocks |
| Data slew | 320 ps | no pin over at SS, TT or FF | `signoff` electrical |
| Mean clock insertion, register skew at SS | 445 ps, 178 ps | 338.0 ps, 100.2 ps | `make check-clocks` |
| DRC, LVS, router markers | clean | passed, 0 markers | `signoff` drc, lvs, routing |
| Final netlist against the synthesized one and the RTL | equal | equiv and rtl passed | `signoff` equiv, rtl |
| Bench on synthesized and final netlists | pass | 24 of 24 runs | `signoff` gatesim |
| Crossings | listed schemes | 8 of 8 | `signoff` crossings |
| Outline | 1.25:1 at 52% | 192.726 x 154.170 um core, 51.6% at the floorplan | `make check-cells` |
| Keep-out 18 x 18 um, no cells, no M1 to M4 | clean | clean | `make check-cells` |
| Keep-out in the LEF, no shape below M5 | clean | clean in 1.0.1, 26 M1 to M4 rectangles in 1.0 | `make views` |
| Signal routing to M7, M8 and M9 power | as stated | M2 to M7 | `signoff` routing |
| Static IR drop per rail, 3 mW a SRAM | 3% | 1.56% VDD, 1.24% VSS | `signoff` ir |
| SLVT share of cells | 35% | 22.4% | `make check-cells` |
| Flops behind clock gates | 90% | 95.8% | `make check-cells` |
| Idle standard-cell power over full load | 15% | 8.4% (3.21 of 38.36 mW) | `make check-power` |
| Partial-load standard-cell power over full load, every data subcarrier at 4 bits | 65% | 76.0% (29.15 of 38.36 mW), **missed** | `make check-power` |
| Partial load, loads 1 to 4 mixed | 65% | 72.8% (27.91 of 38.36 mW), **missed** | `make check-power` |
| Total power, workload, TT | | 87.7 mW (49.3 mW SRAM, an estimate) | `signoff` power |
| Cells | about 50,000 planned, corrected to about 72,000 | 72,038 synthesized, 86,705 placed | `signoff` size, placement |
| RTL line and branch coverage | 90% | 98.1% lines, 97.5% branches | `signoff` coverage |
| Mutants caught | 85%, 70% of control | 90%, 90% | `signoff` mutants |
| Committed views against a rebuild | equal | 4 of 4 | `signoff` rebuilt |

## Release 1.2 attempt

Release 1.2 was to recover area and power on the frozen RTL, with outline,
pins, macros, keep-out and the view interface unchanged. Its flow
(`make signoff FEQ_TREE_STITCH=1`) restitches the scan chains along the
clock tree after the clock fix and repairs hold to margins measured on run
10 (`runs/clock_hold.rst`). Run 13 built it from a clean checkout of
881c93e, which also repaired setup to 10 ps. The targets of the release
are compared below with run 10.

| Figure | Run 10 (1.0.1) | Run 13 (1.2 flow) | Target of 1.2 |
|---|---|---|---|
| Hold buffers | 12,993 (12,043 named at the top level) | 3,599 | at most 6,000, met |
| Register skew at SS | 100.2 ps | 102.7 ps | at most 60 ps, **missed** |
| Mean register clock arrival at SS | 338.0 ps | 338.2 ps | below 338.0 ps, **missed** |
| Clock tree, gates and split buffers, full load | 11.73 mW | 11.722 mW | 15% lower, missed |
| Standard-cell area | 11,199 um2 | 10,514 um2 | lower, met |
| Setup at SS, func | +1.4 ps | -9.3 ps | no worse, **missed** |
| Hold at FF, func and shift | +4.5 ps | +4.8 ps | no worse, met (aim +10 ps missed) |
| Placed cells | 86,705 | 77,296 | |

The routed layout of run 13 is drawn in `runs/run13_route.png` by `make
picture-final`. The sign-off of run 13 gave `SIGNOFF FAIL feq (not signed off): 28
passed; failed: slack, rebuilt` (`runs/run13_signoff.txt`). Setup misses
on rotator lane 0 (`entry_word[24]` to `qs_high[14]`), whose capture clock
comes 60 ps before its launch clock, and `rebuilt` fails because the
committed views are those of 1.0.1. The restitch cut the hold buffers by
72% and left the tree as it was, so that skew and insertion did not move.
A balancing step tried on the tree stopped at 86.8 ps, and smaller tree
buffers save clock power only with more insertion and skew
(`runs/clock_hold.rst`, sections 11 to 15). Both chain orders keep nine
chains: 0 and 4 of 1,062 flops and 1 to 3 and 5 to 7 of 1,063 on `clk`,
and 8 of 87 on `pclk`. Along placement (1.0.1) 5,571 of the 8,580 links
between neighbours cross a clock leaf, along the tree (run 13) 938.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface (ports, registers, transfers), design review, integration notes |
| `model/` | Bit-exact reference model and the vector generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Model unit tests, generated vectors (`tests/cases/`), deliberate-damage inputs (`tests/faults/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks, hand-off views |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Run table, run records, sign-off figures and layout pictures |

## Tools

The project needs the installed OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy and pytest, and the machine's `signoff` command,
which is the project's sign-off. Only a `SIGNOFF PASS` of `signoff run
signoff/feq.toml` is signed off.

## Test command

CI runs `bash .ci/run`, which installs pytest if it is missing and runs
`make ci`:

- `make model`: unit tests of the reference model.
- `make views-order`: each committed Liberty model with the two timing
  groups of `scan_en` swapped must return to the committed file through
  the ordering step of `make views`.
- `make signoff-function`: `signoff run signoff/feq.toml --only
  lock,design,bench,coverage,mutants`, which includes 90% line and branch
  coverage over all bench runs.
- `make check-floorplan` and `make check-floorplan-fault`: the flow through
  placement (about 20 minutes), the floorplan and scan check on it, and the
  same check on a deliberately damaged copy, which must fail.
- `make early-global`: `signoff run --early` on the placed database.

## Building and signing off

- `make signoff` builds the layout from a clean checkout (2 hours 18
  minutes in run 9 and 2 hours 37 minutes in run 10 on 8 threads, 27.6 GB
  in detailed routing), writes the
  views, runs `signoff run signoff/feq.toml --record` (about 20 minutes),
  then the own checks (about 30 minutes): cells (SLVT share,
  gated flops, utilization, outline, keep-out), clocks (mean insertion and
  skew at each corner), scan shift and chain order, four-state reset, the
  placed floorplan,
  and standard-cell power of the routed netlist (`make check-power`). It
  ends with `OWN PASS`, `OWN OPEN` or `OWN FAIL` against `signoff/pending`.
  `make own-faults` shows each own check failing on a damaged input.
- `make views` writes the hand-off views into `build/views`: GDS, LEF,
  netlist, SDC, SPEF and Liberty at SS and FF (`doc/integration.rst`). It
  checks their pins against the database, requires the keep-out free of
  every shape below M5 in the LEF and in the database, and prints the
  block's closest approach to the keep-out on M1 to M4. `make views-fault`
  shows the check failing on damaged views, on the LEF of release 1.0 and
  on a database with a wire in the keep-out. `make views-commit` copies the
  LEF, both Liberty models and the SDC into `views/`, and every sign-off
  run compares the committed files with a rebuild. The committed views of
  1.0.1 were written from run 9's routed database, and run 10 rebuilt them
  byte for byte.
- `make power-budget` splits the power of the last `make check-power`
  run by cell, unit, clock branch and gate, with the enable duty of every
  clock gate, and `make power-nopilot` measures the burst without pilots
  on the routed netlist. Like `make check-power`, the latter ends with a
  failure while the partial-load ratio is over its limit.
- `make hold-census` counts the hold buffers of the last layout by the
  stage that added them and by the endpoint class that they protect, and
  with `HOLD_STEPS` also by the corner that needs them. `make
  clock-census` splits the clock insertion at SS into port, trunk, gate,
  branch and leaf, and gives the skew by gate domain.
- `signoff run` plants the project's own faults of `signoff/feq.toml`:
  two RTL patches that the bench must catch and a damaged build for each
  own check that `make signoff` runs. The power and summary faults read
  the outputs of the own checks and run only with `--release`.
- `FEQ_TREE_STITCH=1` builds the flow of the release 1.2 attempt (run 13).
- `FLOW_VARIANT=NAME` keeps a second layout beside the main one.

## Open items

Each miss of the signed-off release stands in `signoff/pending` with its
figure and cause. Open at this commit:

- Release 1.2 is not released. Its flow misses setup by 9.3 ps on rotator
  lane 0, and it leaves the register skew (102.7 ps against 60 ps), the
  mean clock arrival (338.2 ps against below 338.0 ps) and the clock tree
  power as they were (`runs/clock_hold.rst`, section 15).

- Partial-load power: 76.0% (29.15 of 38.36 mW) of full load with every
  data subcarrier at 4 bits, against 65%. The burst without pilots draws
  72.7% and mixed loads 72.8%. About 15.7 mW of the partial load is work
  that the specification fixes at every load: the equalizer lanes at full
  precision, the front units, the ungated clock trunk, the symbol buffer,
  the top-level cells and the hold buffers. The fifth attempt
  (`runs/power_partial.rst`) is a budget of seven changes measured on the
  routed netlist of run 9 (`make power-budget`). Every gating change at
  its bound, with no hold buffers at all, reaches 72.5%, and a rotator
  precision cut and a packer path at no cost added still leave 66.6%. The
  rotator limits it, because it turns every data subcarrier in every
  input cycle at every load. No RTL was changed for it.

## Known weaknesses of the tests

- Mutant survivors of run 6. The low bit of the slope reciprocal in the
  estimator is now killed: the notch run ends with four bursts whose pilot
  angle difference lands on, and just below, a rounding tie of the slope,
  and `test_estimator_slope_rounding` checks the model there. The other
  five survive in runs 9 and 10 too (survivors 3, 13, 27, 106 and 109 of
  `signoff` mutants), for these reasons:
  - The table queue's ready sum (`rtl/feq_input_fifo.sv:101`) is
    equivalent. The sum is 3 bits wide, and forcing its bit 0 high maps 0
    to 1 and 2 to 3, which stay within 3, and 4 to 5 and 6 to 7, which stay
    above it, so the comparison `<= 3` never changes.
  - The CORDIC load of the other engine (`rtl/feq_cordic.sv:124`) is
    equivalent. Inverted, it makes the low engine capture its start value
    one cycle early, in the cycle of pair 511. That value is read only in
    the normalize cycle after a load, and the lower pilot sums change only
    at the end of pair 255, so the early value equals the right one.
  - A bank ready bit of the pilot constants and the divider's end count
    (`rtl/feq_pilot_constants.sv`) change a bank's constants only in the
    25 or so cycles between a table's last word and its final result. No
    symbol of that bank is solved in that window, because beats 256 to 511
    wait for the upper macro, which is ready only at the last word. A probe
    over all twelve bench runs measured at least 282 cycles from the last
    word to the solve.
  - The APB `core_done` guard (`rtl/feq_apb.sv:219`) changes only `prdata`
    on an access that ends with `pslverr` because a core reset and the
    acknowledge reach `pclk` in the same cycle. APB leaves read data
    undefined on an error, so no test from the specification can see it.
- Signoff runs at most twelve bench runs, and all twelve are used. The
  all-4-bit partial run (`partial4`) is simulated by the power check only,
  and new stimulus is appended to existing runs.
- The bench checks the phase register only at the last symbol of each run,
  and drives slope rounding ties with one pilot gain (R = 2048).
- The bench does not check LLR beats before the first release of `rst_n`,
  which the specification leaves without data.
- The power figures use zero-delay activity, so glitch power is not
  counted, and the SRAM figures come from a typical-only view.
- `signoff rtl` rests 133 of its 26,736 compare points on random cycles
  rather than a proof.
- Setup at SS (+1.4 ps) and hold at FF (+4.5 ps) of runs 9 and 10 have little
  margin, so a flow change that moves either needs a whole sign-off run.
- The burst with every data subcarrier at 4 bits and no pilots
  (`tests/cases/partial4_nopilot`) has no name in the locked bench, so
  `make power-nopilot` runs it as `partial4` from a work folder whose
  `tests/cases/partial4` is that case. It ran on the routed netlist of run
  9 only, not on the RTL, and no sign-off run includes it.
- Signoff's IR analysis takes each SRAM's power from its typical-only
  Liberty view on the workload, which is more than the 3 mW that the
  specification assumes, so the drop that it reports is pessimistic.
