# Mitchell-FEQ

Mitchell-FEQ is the upstream equalizer and soft demapper of a coax head-end
receiver, built as one flat ASAP7 hard macro (`feq`) with eight
`fakeram_256x64` SRAMs. It applies each terminal's one-tap equalizer to two
subcarriers a cycle, removes the common phase and phase slope measured on the
pilots, and sends 5-bit max-log LLRs for BPSK to 1024-QAM to the LDPC decoder.
The datapath runs at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, and the APB
slave at 100 MHz.

![Routed layout](runs/release_1_3_route.png)

The picture is the routed layout of release 1.3, drawn by `make
picture-final` from the database of run 21 (`runs/release_1_3.rst`): table
macros T0 to T3 along the north edge, symbol buffer macros S0 to S3 along
the south edge, standard cells coloured by unit, the keep-out in the
north-east corner and the pins on their edges. The supply mesh is left
out.

![Clock structure](runs/release_1_3_clock.png)

The clock structure of the same layout, drawn by `make clock-picture` from
the routed database of run 21: the `clk` tree's wires and cells coloured by
their depth from the port, the clock gates as triangles, the dummy loads,
the `pclk` tree in magenta, the SRAMs and the keep-out.

**Status: release 1.3 (commit 17a405b) is not signed off, because it misses
the partial-load power target. The block is not complete.** The
partial-load power is 76.3% of full load at 4 bits a subcarrier against 65%
(`runs/power_partial.rst`), so the own checks give `OWN OPEN
(power_partial_ratio pending)`. Run 22 is the release run of 1.3: one `make
signoff` on a clean checkout of bf4167a, whose design, constraint and flow
files are those of 17a405b, rebuilt every stage into an empty build folder,
the port skew ECO included, and gave `SIGNOFF PASS feq: 30 passed`
(`rebuilt` 7 of 7, `faults` 15 of 15), and `signoff run --release` on the
same checkout gave `SIGNOFF PASS feq: 31 passed` (`faults` 17 of 17 with
the two release-only faults, `record` 22 of 22). Its hand-off views are
byte-equal to the committed ones, which run 21 wrote, and its sign-off
figures equal those of run 21 (`runs/release_1_3.rst`, with every line in
`runs/release_1_3_rebuild_signoff.txt`). The commits after 17a405b change
only documents, run records, the figures in `signoff/pending` and comments.
The figures below come from run 21, which run 22 repeated, unless a row
says otherwise.

Release 1.3 mends three faults of the RTL of 1.2.1, each named in its
commit with the bench case that failed on 1.2.1, and delivers an SDC and
SS and FF Liberty models for each sign-off mode (`doc/release.rst`
section 1). It keeps the outline, pins, macros and keep-out of 1.2.1.
Releases 1.2.1 (2ddeb62), 1.2 (3f07768), 1.0.1 (6a32ff9) and 1.0
(70a33a1) stay buildable from their own checkouts, and `doc/release.rst`
describes each.

**RTL freeze: commit 406b3b3.** From this commit on, an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit. The outline was fixed from the frozen scan netlist at 52% and
1.25:1: core 192.726 x 154.170 um, die 197.046 x 158.490 um (31,229.8 um2).

## Targets and results

The figures come from run 21, recorded in `runs/release_1_3.rst`,
`runs/release_1_3_signoff.txt` and `runs/signoff.csv`. The power ratios
come from `make check-power` in the same run. Run 22, which rebuilt the
layout from an empty build folder, gave the same sign-off figures and the
same own check figures. The block is flat, so its flat timing is the level's own
timing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 512 cycles a symbol | 512 | bench `workload` |
| Latency, last input to last LLR of a symbol | 600 cycles | 566 | bench `workload`, every symbol |
| Idle input cycles between bursts | 4 | 0 | bench `workload` |
| Setup at SS, 5% OCV, func | 0 ps | +14.3 ps | `signoff` slack |
| Hold, 5% OCV, func and shift | 0 ps | +4.1 ps at SS, +4.3 ps at FF | `signoff` slack |
| Setup at SS, shift | 0 ps | +95.1 ps | `signoff` slack |
| Register clock pins with a clock arrival, func and shift | every one | 8,603 and 8,603 at sign-off, 8,611 and 8,611 with the SRAM clock pins and the kit's Liberty | `signoff` timing, `make check-clocks` |
| Clock pin slew at TT | 60 ps | 43.6 ps | `signoff` clocks |
| Port registers around the mean clock arrival | 44.45 ps (5%) | 39.3 ps at SS, 0 of 262 over | `signoff` clocks |
| Data slew | 320 ps | no pin over at SS, TT or FF | `signoff` electrical |
| Mean clock insertion, register skew at SS | 445 ps, 178 ps | 330.8 ps, 113.4 ps in both modes | `make check-clocks` |
| DRC, LVS, router markers | clean | passed, 0 markers | `signoff` drc, lvs, routing |
| Final netlist against the synthesized one and the RTL | equal | equiv and rtl passed | `signoff` equiv, rtl |
| Bench on synthesized and final netlists | pass | 24 of 24 runs | `signoff` gatesim |
| Crossings | listed schemes | 8 of 8 | `signoff` crossings |
| Outline | 1.25:1 at 52% | 192.726 x 154.170 um core, 51.7% at the floorplan | `make check-cells` |
| Keep-out 18 x 18 um, no cells, no M1 to M4 | clean | clean | `make check-cells` |
| Keep-out in the LEF, no shape below M5 | clean | clean | `make views` |
| Signal routing to M7, M8 and M9 power | as stated | M2 to M7 | `signoff` routing |
| Static IR drop per rail, 3 mW a SRAM | 3% | 1.52% VDD, 1.01% VSS | `signoff` ir |
| SLVT share of cells | 35% | 26.4% | `make check-cells` |
| Flops behind clock gates | 90% | 95.7% | `make check-cells` |
| Idle standard-cell power over full load | 15% | 9.3% (3.51 of 37.67 mW) | `make check-power` |
| Partial-load standard-cell power over full load, every data subcarrier at 4 bits | 65% | 76.3% (28.76 of 37.67 mW), **missed** | `make check-power` |
| Partial load, loads 1 to 4 mixed | 65% | 72.9% (27.47 of 37.67 mW), **missed** | `make check-power` |
| Total power, workload, TT | | 87.0 mW (49.3 mW SRAM, an estimate) | `signoff` power |
| Cells | about 50,000 planned, corrected to about 72,000 | 72,174 synthesized, 77,180 placed | `signoff` size, placement |
| RTL line and branch coverage | 90% | 98.1% lines, 97.5% branches | `signoff` coverage |
| Mutants caught | 85%, 70% of control | 90%, 90% | `signoff` mutants |
| Committed views against a rebuild | equal | 7 of 7 | `signoff` rebuilt |
| Project faults planted by `signoff` | each caught | 15 of 15, 17 of 17 at the release run | `signoff` faults |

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
- `make views-order`: each committed Liberty model with the timing groups
  of one pin reversed (`scan_en` in shift, `fft_tvalid` in func) must
  return to the committed file through the ordering step of `make views`.
- `make signoff-function`: `signoff run signoff/feq.toml --only
  lock,design,bench,coverage,mutants`, which includes 90% line and branch
  coverage over all bench runs.
- `make check-floorplan` and `make check-floorplan-fault`: the flow through
  placement (about 20 minutes), the floorplan and scan check on it, and the
  same check on a deliberately damaged copy, which must fail.
- `make early-global`: `signoff run --early` on the placed database.

## Building and signing off

- `make signoff` builds the layout from a clean checkout, writes the
  views, runs `signoff run signoff/feq.toml --record` and then the own
  checks. In run 22 at 8 threads this took 3 hours 32 minutes: the flow 2
  hours 24 minutes with up to 26.0 GB in detailed routing, the views 10
  minutes, the sign-off 24 minutes and the own checks 34 minutes. The own
  checks are cells (SLVT share, gated flops, utilization, outline,
  keep-out), clocks (every register clock pin reached, mean insertion and
  skew in both modes at each corner), scan shift and chain order,
  four-state reset, the placed floorplan,
  and standard-cell power of the routed netlist (`make check-power`). It
  ends with `OWN PASS`, `OWN OPEN` or `OWN FAIL` against `signoff/pending`.
  `make own-faults` shows each own check failing on a damaged input.
- `make views` writes the hand-off views into `build/views`: GDS, LEF,
  netlist and SPEF at SS and FF, and for each mode (func and shift) an SDC
  and Liberty models at SS and FF (`doc/integration.rst`). Each SDC is the
  mode's sign-off SDC with its reference pins named, and each model is
  written from it, so no setting of the flow's own SDC reaches the views.
  The check compares their pins with the database, holds each mode's SDC
  and models to its case analysis, requires the keep-out free of every
  shape below M5 in the LEF and in the database, and prints the block's
  closest approach to the keep-out on M1 to M4. `make views-fault` shows
  the check failing on damaged views, on the LEF of release 1.0, on the
  SDC and slow model of release 1.2.1 and on a database with a wire in the
  keep-out. `make views-commit` copies the LEF, both SDC files and the four
  models into `views/`, and every sign-off run compares the committed
  files with a rebuild. The committed views were written from run 21's
  routed database, and run 22 wrote them again byte for byte from its own
  layout (`signoff` rebuilt, 7 of 7). Those of 1.2.1 are in its own checkout.
- `make power-budget` splits the power of the last `make check-power`
  run by cell, unit, clock branch and gate, with the enable duty of every
  clock gate, and `make power-nopilot` measures the burst without pilots
  on the routed netlist. Like `make check-power`, the latter ends with a
  failure while the partial-load ratio is over its limit.
- `make hold-census` counts the hold buffers of the last layout by the
  stage that added them and by the endpoint class that they protect, and
  with `HOLD_STEPS` also by the corner that needs them. `make
  clock-census` splits the clock insertion at SS into port, trunk, gate,
  branch and leaf, and gives the skew by gate domain. `make
  clock-structure` gives the tree by depth, gate and sink, `make
  clock-picture` draws it, and `make cts-trial` builds a tree on the saved
  placement with other builder settings, a leaf sizing step or a prototype
  trunk and judges it with a placement estimate (`runs/clock_structure.rst`).
- `signoff run` plants the project's own faults of `signoff/feq.toml`:
  two RTL patches that the bench must catch and a damaged build for each
  own check that `make signoff` runs. The power and summary faults read
  the outputs of the own checks and run only with `--release`.
- The flow ends with the port skew ECO (`flow/eco_port_skew.tcl`, the
  density-fill hook). On the extracted routed database it takes the
  clock buffers above a port register more than 40 ps from the mean
  clock arrival to their SLVT twins, one at a time, and keeps a swap only
  if the port skew improves and no corner's worst slack falls in the
  flow's timer. A twin has the same size and pins, so no wire changes, and
  `flow/eco_apply.tcl` makes the swaps on the routed database read
  afresh. It swapped the same two buffers in runs 21 and 22.
- Two ECO scripts stay in the tree outside the build and CI. The setup
  ECO of 1.2 (`flow/eco_setup.tcl`) swaps cells of the worst paths to
  their SLVT twins while setup at SS is under 12 ps. It runs as the
  density-fill hook of the flow at commit 2ddeb62 (release 1.2.1).
  `make eco` (`flow/eco.tcl`), the clock and hold ECO tried on run 4,
  runs at commit 07efb77 and never completed (`runs/first_route.rst`).
- `FEQ_LEAF_MASTER=BUFx6f_ASAP7_75t_L` takes the leaf buffers below the
  gates to that master after the tree (run 19). It is off by default, and
  its layout does not match the committed views.
- `FEQ_TREE_STITCH=0` builds the flow of 1.0.1: chains along placement,
  hold to 20 ps and no setup margin. Its layout does not match the
  committed views.
- `FLOW_VARIANT=NAME` keeps a second layout beside the main one.

## Open items

Each miss of release 1.3 against a sign-off limit stands in
`signoff/pending` with its figure and cause. Open at this commit:

- Three clock targets set after release 1.2 are missed: the register skew
  (113.4 ps against 60 ps), the mean clock arrival (330.8 ps against 300
  ps) and the clock tree power (11.625 mW against 9.96 mW), all of run
  21. The skew is the spread between the 222 gate domains, set by the
  depth at which each gate hangs. No tree builder setting moves it, a
  prototype trunk reached 118.6 ps at best, and the leaf sizing that
  saves clock power adds hold cells and breaks the port-register limit in
  the flow (`runs/clock_structure.rst` sections 8 to 10,
  `runs/clock_hold.rst` sections 8 to 15). The planned structure has 17
  review findings, 13 of them open (`doc/design_review.rst` section 4).
  Hold (+4.1 ps at SS, +4.3 ps at FF) stays under the aim of +10 ps, and
  setup at SS (+14.3 ps) under the aim of +20 ps.

- Partial-load power: 76.3% (28.76 of 37.67 mW, run 21) of full load with every data
  subcarrier at 4 bits, against 65%, and 72.9% at mixed loads. The
  burst without pilots drew 72.7% on run 9's netlist. About 15.7 mW of run
  9's partial load is work that the specification fixes at every load: the
  equalizer lanes at full precision, the front units, the ungated clock
  trunk, the symbol buffer, the top-level cells and the hold buffers. The
  fifth attempt (`runs/power_partial.rst`) is a budget of seven changes
  measured on the routed netlist of run 9 (`make power-budget`). Every
  gating change at its bound, with no hold buffers at all, reaches 72.5%,
  and a rotator precision cut and a packer path at no cost added still
  leave 66.6%. The rotator limits it, because it turns every data
  subcarrier in every input cycle at every load. No RTL was changed for
  it.

## Known weaknesses of the tests

- Mutant survivors of run 6. The low bit of the slope reciprocal in the
  estimator is now killed: the notch run ends with four bursts whose pilot
  angle difference lands on, and just below, a rounding tie of the slope,
  and `test_estimator_slope_rounding` checks the model there. The other
  five survive in runs 9, 10 and 21 too (survivors 3, 13, 27, 106 and 109 of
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
  - The APB `core_done` guard (`rtl/feq_apb.sv:220`) changes only `prdata`
    on an access that ends with `pslverr` because a core reset and the
    acknowledge reach `pclk` in the same cycle. APB leaves read data
    undefined on an error, so no test from the specification can see it.
- The directed cases of 1.3 ignore the LLR output, and they check the
  error events, counters and status that they target, not the data.
- The `clk` side sees the release of `presetn` through a two-flop
  synchronizer, so an event raised in the 2 or 3 `clk` cycles after the
  APB side has left reset is dropped like one raised during the reset. A
  beat takes longer than that to raise an event, so no bench case raises
  one inside that window, and run `framing` requires `ERROR` only for
  beats that arrive after the APB side has left reset.
- The `ERROR` bounds of interface section 5 (5 and 9 `pclk` cycles) add
  one edge for each synchronizer to what RTL simulation shows (4 and 6),
  because simulation cannot show a synchronizer's extra cycle.
- The hand-off SDC places each port delay on a register chosen at SS and
  FF together, while sign-off chooses one for each corner, so the two can
  differ by a few ps on a port (4 ps on `scan_en` on a trial database).
- Signoff runs at most twelve bench runs, and all twelve are used. The
  all-4-bit partial run (`partial4`) is simulated by the power check only,
  and new stimulus is appended to existing runs.
- The bench checks the phase register only at the last symbol of each run,
  and drives slope rounding ties with one pilot gain (R = 2048).
- The bench does not check LLR beats before the first release of `rst_n`,
  which the specification leaves without data.
- The power figures use zero-delay activity, so glitch power is not
  counted, and the SRAM figures come from a typical-only view.
- `signoff rtl` rests 134 of its 26,778 compare points (run 21) on random cycles
  rather than a proof, and compares only with `scan_en` and `test_mode` at 0.
- Hold (+4.1 ps at SS on `scan_in[1]`, +4.3 ps at FF on `tbl_tuser[4]`,
  run 21) has little margin, so a flow change that moves it needs a whole
  sign-off run. The port skew ECO judges its swaps in the flow's timer,
  whose port delays keep the reference registers written into the routed
  stage's SDC. Sign-off chooses the register at the mean arrival of each
  corner afresh, and in run 21 the swaps moved that choice at FF, which
  took 1.4 ps of hold from the `tbl_tuser[4]` path without the ECO
  seeing it.
- The port skew ECO acts on the register that the router left latest, so
  another routed database can need other swaps or none, and a register
  early of the mean is reported by the stage but not mended.
- The burst with every data subcarrier at 4 bits and no pilots
  (`tests/cases/partial4_nopilot`) has no name in the locked bench, so
  `make power-nopilot` runs it as `partial4` from a work folder whose
  `tests/cases/partial4` is that case. It ran on the routed netlist of run
  9 only, not on the RTL, and no sign-off run includes it.
- Signoff's IR analysis takes each SRAM's power from its typical-only
  Liberty view on the workload, which is more than the 3 mW that the
  specification assumes, so the drop that it reports is pessimistic.
