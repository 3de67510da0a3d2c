# Mitchell-FEQ

Mitchell-FEQ is the upstream equalizer and soft demapper of a coax head-end
receiver, built as one flat ASAP7 hard macro (`feq`) with eight
`fakeram_256x64` SRAMs. It applies each terminal's one-tap equalizer to two
subcarriers a cycle, removes the common phase and phase slope measured on the
pilots, and sends 5-bit max-log LLRs for BPSK to 1024-QAM to the LDPC decoder.
The datapath runs at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, and the APB
slave at 100 MHz.

![Routed layout](runs/first_route.png)

The picture is the first routed layout (run 4 of `runs/index.rst`): table
macros along the north edge, symbol buffer macros along the south edge, the
corner keep-out in the north-east, the M7 to M9 mesh over all.

**Status: not signed off.** The RTL of 0f26e18 has been routed to GDS, and
its layout passes setup and hold at SS and FF in both modes with extracted
parasitics, routing, DRC, LVS, power and IR drop. The `clocks` and
`electrical` checks fail on a few pins; the ECO for them (`make eco`) stopped
in routing and wrote no database. Gatesim and equivalence have not been run
on the layout.
**RTL freeze: commit 406b3b3.** From this commit on, an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit. The outline was fixed from the frozen netlist (core 192.726 x
154.170 um, die 197.046 x 158.490 um, 31,229.8 um2), and the frozen RTL is
being rebuilt to GDS; the figures below are still from the earlier layout. Open items stand in `signoff/pending`.

## Targets and results

Each figure comes from the run named in the last column. Bench, coverage and
mutant figures are from `signoff run --only lock,design,bench,coverage,mutants`
on commit 406b3b3; layout figures from the routed layout of 0f26e18
(`runs/first_route.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 512 cycles a symbol | 512 | bench `workload`, `signoff --only bench` |
| Latency, last input to last LLR of a symbol | 600 cycles | 566 | bench `workload`, every symbol |
| Idle input cycles between bursts | 4 | 0 | bench `workload` |
| Setup at SS, after placement, ideal clocks | 0 ps | +3.75 ps, TNS 0 | `runs/trial_placement.rst` |
| Setup at SS, routed, 5% OCV, func | 0 ps | +8.2 ps | `runs/first_route.rst` |
| Hold at FF, routed, 5% OCV | 0 ps | +8.4 ps | `runs/first_route.rst` |
| Clock pin slew at TT | 60 ps | 82.3 ps, missed on 20 pins | `runs/first_route.rst` |
| Port registers around the mean clock arrival | 5% of the period | 91.5 ps spread at SS, missed | `runs/first_route.rst` |
| Router markers, DRC, LVS | 0 | 0, DRC passed (64 of 320 windows), LVS passed | `runs/first_route.rst` |
| Outline | 1.25:1 at 52% | 1.250, 51.8% at floorplan (192.1 x 153.6 um core, 31,021 um2 die) | `scripts/check_floorplan.tcl` |
| Keep-out 18 x 18 um, no cells, no M1 to M4 | clean | clean on the routed layout | `scripts/check_cells.tcl` |
| Signal routing to M7, M8 and M9 power | as stated | M2 to M7 used (281 um on M7) | `runs/first_route.rst` |
| Static IR drop per rail, 3 mW a SRAM | 3% | 1.56% (estimate, supplies at the M9 pins) | `runs/first_route.rst` |
| SLVT share of cells | 35% | 21.5% routed | `scripts/check_cells.tcl` |
| Flops behind clock gates | 90% | 95.7% routed | `scripts/check_cells.tcl` |
| Idle power over full load | 15% | 3.9% (estimate, synthesized netlist of 406b3b3) | `runs/power_estimate.rst` |
| Partial-load power over full load | 65% | 69.3%, missed (estimate, same netlist) | `runs/power_estimate.rst` |
| Cells | about 50,000 planned | 72,057 synthesized at 0f26e18 (corrected plan: about 72,000) | `runs/first_synthesis.rst`, `signoff --only size` |
| RTL line and branch coverage | 90% | passed | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | passed | `signoff --only mutants` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface (ports, registers, transfers), design review |
| `model/` | Bit-exact reference model and the vector generator |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Model unit tests, generated vectors (`tests/cases/`), deliberate-damage inputs (`tests/faults/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Run table, run records and layout pictures |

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
- `make signoff-function`: `signoff run signoff/feq.toml --only
  lock,design,bench,coverage,mutants`.
- `make check-floorplan` and `make check-floorplan-fault`: the flow through
  placement (about 20 minutes), the floorplan and scan check on it, and the
  same check on a deliberately damaged copy, which must fail.
- `make early-global`: `signoff run --early` on the placed database.

The whole flow to a placed database is `make place` (about 20 minutes on 8
threads). Vectors are regenerated by `make vectors`.

## Open items

Each miss stands in `signoff/pending` with its figure. Open at this commit:
the clock slew and port-register spread, a few data slews, gatesim and
equivalence on the layout, the partial-load power
ratio (69.3% against 65%, an estimate), the hand-off views (LEF, Liberty),
the RTL freeze and a whole `signoff run` from `make signoff`.

## Known weaknesses of the tests

- Mutants that survive the bench: the APB `core_done` guard against a core
  reset that coincides with the acknowledge (`rtl/feq_apb.sv`), the table
  queue's ready sum (`rtl/feq_input_fifo.sv`, which may be equivalent), a bank
  ready bit of the pilot constants, the low bit of the slope reciprocal in
  the estimator, the divider's end count and the CORDIC load of the other
  engine (`signoff run --only mutants` on 406b3b3).
- The scan shift check tests each chain's length and inversion, not which
  flops are on it.
- The power figures rest on the synthesized netlist without parasitics and
  on a typical-only SRAM view, so they are estimates.
