# Mitchell-FEQ

Mitchell-FEQ is the upstream equalizer and soft demapper of a coax head-end
receiver, built as one flat ASAP7 hard macro (`feq`) with eight
`fakeram_256x64` SRAMs. It applies each terminal's one-tap equalizer to two
subcarriers a cycle, removes the common phase and phase slope measured on the
pilots, and sends 5-bit max-log LLRs for BPSK to 1024-QAM to the LDPC decoder.
The datapath runs at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, and the APB
slave at 100 MHz.

![Routed layout](runs/release_1_2_route.png)

The picture is the routed layout of releases 1.2 and 1.2.1, drawn by `make
picture-final` from the database of run 16 and again, byte for byte, from
that of run 17 (`runs/release_1_2_1.rst`): table macros T0 to T3 along the
north edge, symbol buffer macros S0 to S3 along the south edge, standard
cells coloured by unit, the keep-out in the north-east corner and the pins
on their edges. The supply mesh is left out. The layout of release 1.0.1
is drawn in `runs/release_route.png`.

![Clock structure](runs/release_1_2_1_clock.png)

The clock structure of the same layout, drawn by `make clock-picture` from
the routed database of run 17: the `clk` tree's wires and cells coloured by
their depth from the port, the clock gates as triangles, the dummy loads,
the `pclk` tree in magenta, the SRAMs and the keep-out.

**Status: release 1.2.1 (commit 2ddeb62) is the signed-off release, and
the block is not complete.** Run 17 is its release run: `make signoff`
from a clean checkout of 2ddeb62 into an empty build folder, then `signoff
run signoff/feq.toml --release` on the same checkout. The sign-off inside
`make signoff` gave `SIGNOFF PASS feq: 30 passed` (`rebuilt` 4 of 4,
`faults` 14 of 14), and the release run gave `SIGNOFF PASS feq: 31 passed` (`faults` 16 of 16 with
the two release-only faults, `record` 22 of 22). The own
checks gave `OWN OPEN (power_partial_ratio pending)`, because the
partial-load power target is missed (75.9% of full load at 4 bits a
subcarrier against 65%, `runs/power_partial.rst`). The verdicts and their
lines are in `runs/release_1_2_1.rst` and `runs/release_1_2_1_signoff.txt`.
The figures below come from run 17 unless a row says otherwise.

**Release 1.3 is laid out and not signed off.** Main carries the RTL,
bench cases, view rules and views of release 1.3 (section "Release 1.3"):
three RTL repairs, each named in its commit with the bench case that
failed on 1.2.1, and an SDC and Liberty models for each signed-off mode.
Run 20 laid that RTL out from a clean checkout (`runs/release_1_3.rst`),
and `signoff run signoff/feq.toml --record` on a clean checkout of
d3080de with run 20's build gave `SIGNOFF FAIL`: every check passed but
`clocks`, where one port register of `clk`
(`u_front/u_constants/term_restart`) has its clock 46.6 ps after the mean
arrival at SS against 44.45 ps. The committed views are those of run 20.
The fix is an ECO of that register's clock on the routed database, which
is not done, so `signoff run --release` has not been run on 1.3.

Release 1.2.1 keeps the layout of release 1.2 and changes its shift-mode
constraints, so that every register of `clk` and `pclk` is clocked in
shift mode in any timer, also one that reads the kit's Liberty as shipped
(section "Release 1.2.1"). Release 1.2 (commit 3f07768, run 16,
`runs/release_1_2.rst`) stays buildable from its own checkout.

Release 1.2 is area and power recovery on the frozen RTL, with the
outline, pins, macros, keep-out and view interface of 1.0.1. Its flow
restitches the scan chains along the clock tree after the clock fix,
repairs hold to margins measured on run 10, and ends with a setup ECO on
the routed database that swaps six cells of the worst paths to their
SLVT twins without new routing (`runs/clock_hold.rst`). It cut the hold
buffers from 12,993 to 3,599 and the standard-cell area from 11,199 to
10,514 um2, and took setup at SS from +1.4 to +13.6 ps. The register
skew, the mean clock arrival and the clock tree power stayed where they
were, and those three targets of 1.2 are missed (section "Release 1.2").
Release 1.0.1 (commit 6a32ff9, run 10, `runs/release_1_0_1.rst`), which
changed only the views of release 1.0 (the keep-out free below M5 in the
LEF, Liberty models in a fixed order), stays buildable from its own
checkout, as does release 1.0 (70a33a1, run 9, `runs/release.rst`), and on
main `make signoff FEQ_TREE_STITCH=0` builds the flow of 1.0.1 without the
setup ECO (`doc/release.rst`).

**RTL freeze: commit 406b3b3.** From this commit on, an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit. The outline was fixed from the frozen scan netlist at 52% and
1.25:1: core 192.726 x 154.170 um, die 197.046 x 158.490 um (31,229.8 um2).

## Targets and results

The figures come from run 17 (clean checkout of 2ddeb62), recorded in
`runs/release_1_2_1.rst`, `runs/release_1_2_1_signoff.txt` and
`runs/signoff.csv`. The power ratios come from `make check-power` in the
same run. The block is flat, so its flat timing is the level's own
timing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 512 cycles a symbol | 512 | bench `workload` |
| Latency, last input to last LLR of a symbol | 600 cycles | 566 | bench `workload`, every symbol |
| Idle input cycles between bursts | 4 | 0 | bench `workload` |
| Setup at SS, 5% OCV, func | 0 ps | +13.6 ps | `signoff` slack |
| Hold at FF, 5% OCV, func and shift | 0 ps | +4.8 ps, every register clocked in both modes | `signoff` slack |
| Setup at SS, shift | 0 ps | +130.1 ps (`scan_en` into a gate) | `signoff` slack |
| Register clock pins with a clock arrival, func and shift | every one | 8,589 and 8,589 at sign-off, 8,597 and 8,597 with the kit's Liberty | `signoff` timing, `make check-clocks` |
| Clock pin slew at TT | 60 ps | 34.2 ps | `signoff` clocks |
| Port registers around the mean clock arrival | 44.45 ps (5%) | 34.2 ps at SS, 0 of 262 over | `signoff` clocks |
| Data slew | 320 ps | no pin over at SS, TT or FF | `signoff` electrical |
| Mean clock insertion, register skew at SS | 445 ps, 178 ps | 338.2 ps, 102.7 ps in both modes | `make check-clocks` |
| DRC, LVS, router markers | clean | passed, 0 markers | `signoff` drc, lvs, routing |
| Final netlist against the synthesized one and the RTL | equal | equiv and rtl passed | `signoff` equiv, rtl |
| Bench on synthesized and final netlists | pass | 24 of 24 runs | `signoff` gatesim |
| Crossings | listed schemes | 8 of 8 | `signoff` crossings |
| Outline | 1.25:1 at 52% | 192.726 x 154.170 um core, 51.6% at the floorplan | `make check-cells` |
| Keep-out 18 x 18 um, no cells, no M1 to M4 | clean | clean | `make check-cells` |
| Keep-out in the LEF, no shape below M5 | clean | clean | `make views` |
| Signal routing to M7, M8 and M9 power | as stated | M2 to M7 | `signoff` routing |
| Static IR drop per rail, 3 mW a SRAM | 3% | 1.57% VDD, 1.24% VSS | `signoff` ir |
| SLVT share of cells | 35% | 26.3% | `make check-cells` |
| Flops behind clock gates | 90% | 95.8% | `make check-cells` |
| Idle standard-cell power over full load | 15% | 8.5% (3.22 of 37.64 mW) | `make check-power` |
| Partial-load standard-cell power over full load, every data subcarrier at 4 bits | 65% | 75.9% (28.59 of 37.64 mW), **missed** | `make check-power` |
| Partial load, loads 1 to 4 mixed | 65% | 72.7% (27.35 of 37.64 mW), **missed** | `make check-power` |
| Total power, workload, TT | | 87.0 mW (49.3 mW SRAM, an estimate) | `signoff` power |
| Cells | about 50,000 planned, corrected to about 72,000 | 72,038 synthesized, 77,296 placed | `signoff` size, placement |
| RTL line and branch coverage | 90% | 98.1% lines, 97.5% branches | `signoff` coverage |
| Mutants caught | 85%, 70% of control | 90%, 90% | `signoff` mutants |
| Committed views against a rebuild | equal | 4 of 4 | `signoff` rebuilt |
| Project faults planted by `signoff` | each caught | 14 of 14, 16 of 16 at the release run | `signoff` faults |

## Release 1.3

Release 1.3 mends three faults of the RTL of 1.2.1 against the
specification and the hand-off views, and lays the block out again with
the outline, pins, macros and keep-out of 1.2.1. Each RTL repair is named
in its commit with the bench case that failed on 1.2.1.

- Two error events of one kind less than about 11 `clk` cycles apart
  flipped their toggle twice between two `pclk` samples, so neither
  reached `ERROR`. The `pclk` side now returns the toggle that it has
  taken through a new two-flop synchronizer, a toggle flips again only
  once its return matches, and events meanwhile are held pending (bench
  runs `framing` and `tables`, pairs of first beats, cut tables and
  discarded tables).
- The APB side took the toggles as its reference for three `pclk` cycles
  after either reset, so events just after a release were lost. It now
  tracks them only while either side is in reset (runs `resets` and
  `framing`).
- A first table word with `tbl_tlast` started a table that was then
  loaded as well formed. It is now a malformed table of its own (run
  `tables`).
- The hand-off SDC was the flow's own, with `scan_en` free and a setup
  false path from it, and both Liberty models were written from it, so
  no setup from `scan_en` was timed in any mode. `make views` now writes
  an SDC and SS and FF models for each of `func` and `shift` from the
  sign-off constraints (`doc/integration.rst` section 5, fault
  `views_1_2_1`).

The new bench cases run after the final checks of runs `framing`,
`tables` and `resets`, so every run's stimulus before them and the power
runs are unchanged. Run `resets` also starts each reset alone and both,
at 40 ns, in 45 one-cycle steps across the event crossing.

Run 20 laid the RTL of 1.3 out with the flow of 1.2.1 from a clean
checkout (`runs/release_1_3.rst`). Routing closed with no router marker,
and the setup ECO of 1.2 found setup at SS at +14.29 ps, above its 12 ps
margin, and swapped nothing, so the flow now leaves it out. Its sign-off
fails on one item of `clocks`: the port register
`u_front/u_constants/term_restart` of `clk` has its clock at 377.4 ps
against a mean of 330.7 ps, 46.6 ps against the 44.45 ps that the port
budgets allow. It hangs on a leaf below four clock split buffers that the
flow's clock fix (`flow/clock_fix.tcl`) put in series. The fix is a
scripted ECO on the routed database that speeds that branch, followed by
the views, a sign-off and the release run; none of it is done. The bench
cases, the crossings (8 of 8, the new synchronizer among them), the
committed views (`rebuilt`, 7 of 7), setup (+14.3 ps at SS), hold (+4.0
ps), DRC, LVS and `faults` (15 of 15) passed on run 20 as listed in
`runs/release_1_3.rst`, and the own checks gave `OWN OPEN
(power_partial_ratio pending)`, with partial load at 76.3% of full load.

## Release 1.2.1

Release 1.2.1 is timing-coverage repair on the layout of 1.2. The shift
constraints of 1.0 to 1.2 held `scan_en` at 1 at its port. Every clock
gate's SE pin is on `scan_en`, and in OpenSTA with the kit's Liberty a gate
whose SE is held at 1 passes no clock edge, so such a timer clocked only
the 369 ungated register and SRAM clock pins of 8,597 in shift mode. The
sign-off command reads a copy of the kit's Liberty without those arc
conditions, and its timing tables of runs 10 and 16 show all 8,589
register clock pins clocked in shift mode too, with the SI hold check of
every scan flop. What no mode of 1.0 to 1.2 timed was the SE pins of the
225 clock gates. `constraints/feq_shift.sdc` now holds SE at 1 on the scan
flops' pins, gives `scan_en` its 2000 ps budget against both clocks, and
bounds the copy that one clock launches into the other clock's gates at
2889 ps, the outside delay and the 889 ps crossing bound. `make
check-clocks` runs in both modes and fails on a register clock pin without
an arrival, which the fault `shift_case_1_2` shows on the constraints of
1.2. The endpoints and the worst paths of both modes are in
`runs/release_1_2_1.rst` and in `doc/integration.rst`.

The targets set for the next release are compared below with release 1.2.
The layout is that of run 16, so only the shift-mode row moved.

| Figure | Run 16 (1.2) | Run 17 (1.2.1) | Target of the next release |
|---|---|---|---|
| Registers clocked in shift mode at sign-off | 8,589 of 8,589 by `signoff`, 369 of 8,597 pins with the kit's Liberty | 8,589 of 8,589, and 8,597 of 8,597 | every register, met |
| Register skew of `clk` at SS | 102.7 ps | 102.7 ps | at most 60 ps, **missed** |
| Mean register clock arrival of `clk` at SS | 338.2 ps | 338.2 ps | at most 300 ps, **missed** |
| Clock tree and gates, full load, TT | 11.722 mW | 11.722 mW | at most 9.96 mW, **missed** |
| Hold cells | 3,599 | 3,599 | no more, met |
| Standard-cell area | 10,514 um2 | 10,514 um2 | no more, met |
| Setup at SS, func | +13.6 ps | +13.6 ps | no worse, met; aim of +20 ps missed |
| Hold at FF, func and shift | +4.8 ps | +4.8 ps over every register | no worse, met; aim of +10 ps missed |

The clock structure was measured on run 16 (`make clock-structure`,
`runs/clock_structure.rst`), planned with derived figures in the
specification's clock section, reviewed (`doc/design_review.rst` section
4, 17 findings) and tried at the tree stage and at global route, and none
of it is built into the flow. The skew is the spread between gate domains
attached at depths 7 to 11, with 97 `delaybuf` cells balancing them, and
no setting of the tree builder moves it (run 18). A prototype trunk to 16
taps with cloned gates (`scripts/tree_trunk.tcl`) reached 118.6 ps at
best, because its taps carry unequal loads and the builder deepens the
trees below large gates. Leaf buffers of BUFx6f cut the clock group by 24%
at the tree stage, but in the flow they added about 300 hold cells by
global route and moved the port registers to 45.9 ps against 44.45 ps (run
19), so the switch `FEQ_LEAF_MASTER` stays off. Power of run 17,
full / `partial4` / mixed / idle: 37.643 / 28.590 (75.9%) / 27.350 (72.7%)
/ 3.217 (8.5%) mW, the SRAMs apart.

## Release 1.2

The targets of release 1.2 are compared below with release 1.0.1 (run
10). Run 13 is the 1.2 flow without the setup ECO, and run 16 repeats its
layout up to the routed database and adds the ECO.

| Figure | Run 10 (1.0.1) | Run 16 (1.2) | Target of 1.2 |
|---|---|---|---|
| Hold buffers | 12,993 (12,043 named at the top level) | 3,599, by class 470 scan, 1,134 D, 1,685 logic, 429 SRAM (run 13) | at most 6,000, met |
| Register skew at SS | 100.2 ps | 102.7 ps | at most 60 ps, **missed** |
| Mean register clock arrival at SS | 338.0 ps | 338.2 ps | below 338.0 ps, **missed** |
| Clock tree, gates and split buffers, full load | 11.73 mW | 11.722 mW | 15% lower, **missed** |
| Standard-cell area | 11,199 um2 | 10,514 um2 | lower, met |
| Setup at SS, func | +1.4 ps | +13.6 ps | no worse, aim at +10 ps, met |
| Hold at FF, func and shift | +4.5 ps | +4.8 ps | no worse, met; aim at +10 ps missed |
| Placed cells | 86,705 | 77,296 | |

The hold cells fell by 72%, nearly all on the scan inputs, because a
chain now takes the flops of one clock leaf together (938 of the 8,580
links between chain neighbours cross a leaf, against 5,571). The tree,
the clock fix and the port registers came out as in run 10, so skew and
insertion did not move. The skew is the spread between the 222 gate
domains, set by the depth at which each gate hangs. A balancing step
tried on the tree stopped at 86.8 ps, limited by gates hung on shared
upper nets, and smaller tree buffers save clock power only with more
insertion and skew (`runs/clock_hold.rst`, sections 7 to 15). Run 13
missed setup by 9.3 ps on rotator lane 0, whose capture clock comes 60 ps
before its launch clock. Run 15 tried four ECOs on its routed database:
sizing stopped at -1.3 ps, because that path's logic is already SLVT, and
a resize with a new detailed route started a pass over the whole die and
was stopped. The threshold swap of the launching and capturing flops and
two logic cells reached +13.6 ps without new routing, with hold at FF
unchanged (section 16). The nine chains keep their lengths: 0 and 4 of
1,062 flops and 1 to 3 and 5 to 7 of 1,063 on `clk`, and 8 of 87 on
`pclk`.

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

- `make signoff` builds the layout from a clean checkout (3 hours 37
  minutes in run 17 on 8 threads, of which the flow took 2 hours 35
  minutes, 26.1 GB in detailed routing), writes the views, runs `signoff
  run signoff/feq.toml --record` (24 minutes in run 17), then the own checks
  (34 minutes): cells (SLVT share, gated flops, utilization, outline,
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
  files with a rebuild. The committed views were written from run 20's
  routed database, and its sign-off rebuilt them (`signoff` rebuilt, 7 of
  7). Those of 1.2.1 are in its own checkout.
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
- Two ECO scripts stay in the tree outside the build and CI. The setup
  ECO of 1.2 (`flow/eco_setup.tcl`, `flow/eco_apply.tcl`) swaps cells of
  the worst paths to their SLVT twins on the routed database while setup
  at SS is under 12 ps. It runs as the density-fill hook of the flow at
  commit 2ddeb62 (release 1.2.1). Run 20 met setup by 14.29 ps at that
  stage, so it swapped nothing, and the flow leaves it out since 20c18d6.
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

Each miss of the signed-off release stands in `signoff/pending` with its
figure and cause. Open at this commit:

- Three clock targets set for the next release are missed: the register
  skew (102.7 ps against 60 ps), the mean clock arrival (338.2 ps against
  300 ps) and the clock tree power (11.722 mW against 9.96 mW). The skew
  is the spread between the 222 gate domains, set by the depth at which
  each gate hangs. No tree builder setting moves it, a prototype trunk
  reached 118.6 ps at best, and the leaf sizing that saves clock power
  adds hold cells and breaks the port-register limit in the flow
  (`runs/clock_structure.rst` sections 8 to 10, `runs/clock_hold.rst`
  sections 8 to 15). The planned structure has 17 review findings, 13 of
  them open (`doc/design_review.rst` section 4). Hold at FF (+4.8 ps)
  stays under the aim of +10 ps, and setup at SS (+13.6 ps) under the aim
  of +20 ps.

- Partial-load power: 75.9% (28.59 of 37.64 mW, run 17) of full load with
  every data subcarrier at 4 bits, against 65%, and 72.7% at mixed loads
  (76.0% and 72.8% in run 10). The burst without pilots drew 72.7% on run
  9's netlist. About 15.7 mW of run 9's partial load is work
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
- `signoff rtl` rests 134 of its 26,736 compare points (run 17) on random cycles
  rather than a proof, and compares only with `scan_en` and `test_mode` at 0.
- Hold at FF (+4.8 ps in run 17, on `tbl_tdata[12]`) has little margin,
  so a flow change that moves it needs a whole sign-off run. Setup at SS
  (+13.6 ps) rests on six threshold swaps of the ECO, which act on the
  paths that the router left worst, so another routed database can need
  other swaps.
- The burst with every data subcarrier at 4 bits and no pilots
  (`tests/cases/partial4_nopilot`) has no name in the locked bench, so
  `make power-nopilot` runs it as `partial4` from a work folder whose
  `tests/cases/partial4` is that case. It ran on the routed netlist of run
  9 only, not on the RTL, and no sign-off run includes it.
- Signoff's IR analysis takes each SRAM's power from its typical-only
  Liberty view on the workload, which is more than the 3 mW that the
  specification assumes, so the drop that it reports is pessimistic.
