.. ====================================================================
.. power_partial.rst   Partial-load power: analysis and attempts
.. ====================================================================

=======================================
Partial-load power, analysis and trials
=======================================

The specification limits standard-cell power at partial load to 65% of
full load, where partial load is a burst whose subcarriers are all loaded at
4 bits or fewer. The limit is judged on ``partial4``, a burst with every
data subcarrier at 4 bits and the standard pilots, which is the most
demanding burst of the class that the bench drives. The bench's ``partial``
run, with loads drawn from 1 to 4, is reported beside it as ``mixed``.

Where the power goes
====================

``make check-power`` on the routed database of run 6 with its SPEF (TT,
zero-delay activity, eight SRAMs excluded) gave the figures below, with the
clock tree split by the gate it hangs below. A register gate cell inside a
lane counts both in its lane and in its branch, so the last row is taken
by difference.

.. table:: Standard-cell power of run 6, mW

   ==============================  ======  ========  ======  =====
   Part                            Full    partial4  Mixed   Idle
   ==============================  ======  ========  ======  =====
   Equalizer lanes                 5.750   5.724     5.802   0.057
   Equalizer gate branch (tree)    1.634   1.634     1.634   0.002
   Clock trunk, ungated            2.012   2.006     2.004   1.925
   Rotator lanes                   5.695   3.696     3.598   0.067
   Rotator gate branches           1.035   1.035     1.035   0.002
   Demapper lanes                  6.732   3.170     2.571   0.077
   Demapper gate branches          4.403   2.433     1.940   0.004
   Packer and its branch           1.905   1.893     1.958   0.021
   Output queue and its branches   2.506   1.255     0.845   0.040
   Hold buffers                    1.523   1.243     1.259   0.002
   Rest, by difference             5.0     4.8       5.0     0.8
   Total                           38.156  28.926    27.686  2.960
   Ratio to full load                      75.8%     72.6%   7.8%
   ==============================  ======  ========  ======  =====

About 14.5 mW of the partial load does not follow the load: the equalizer
lanes and their branch (7.4 mW), which the specification keeps at full
precision, the ungated trunk (2.0 mW), the front units and their register
gates (3.0 mW), and the hold buffers and top-level cells (2.1 mW). That is
38% of full load before any work of the back half, so the back half would
have to fall from 14.4 to 10.3 mW at partial load, by 29%, without rising at
full load. The rotator has no register gates and its branches run at every
load, and the packer works as hard at partial as at full load. A saving
that lowers both loads, such as removing the tree buffers below small
register gates, makes the ratio worse (78.0%).

Trials
======

.. table:: Trials on the partial-load ratio

   ===  =============================================  =================================  ========================  ==========
   No.  Change                                         Measured on                        Result                    Kept
   ===  =============================================  =================================  ========================  ==========
   1    Demapper slot registers hold while their       Synthesized netlist of 406b3b3     Mixed 76.4% to 69.3%,     Yes
        label bit is unused (406b3b3)                  (``power_estimate.rst``)           full +1.49 mW
   2    Rotator stages hold for pilots and unused      Synthesized netlist                Rotator at partial        No
        subcarriers                                    (``power_estimate.rst``)           1.31 to 1.73 mW
   3    Packer merge stage loaded only on valid        Synthesized netlist                Packer at partial         No
        words                                          (``power_estimate.rst``)           1.36 to 1.46 mW
   4    Second gate for slots 2 to 4 of each           Synthesized netlists of the        partial4 72.3% to 72.2%,  No
        demapper lane, enabled by a label count        committed RTL and of the trial     full 22.34 to 22.48 mW
        above 2                                        (``power_estimate.sh``)
   5    Budget of seven changes on paper, no RTL       Routed netlist of run 9 with its   Best 66.6% with every     No RTL
                                                       SPEF (``make power-budget``)       change at its bound
   ===  =============================================  =================================  ========================  ==========

Trial 4 came from a plan of three changes, reviewed before its RTL (section
3 of ``doc/design_review.rst``). It passed the whole bench, including new
bursts with loads 5 to 10 that fail a wrong threshold, and a k-induction
proof that every load of a slot 2 to 4 register opened the new gate. On the
synthesized netlist, which has no clock tree, its branch drew more at full
load (0.186 to 0.232 mW a lane) and about the same at partial load. The
saving it aimed at lies in the tree buffers below the unit gate, and a
routed layout of the trial was not built, so that saving was not measured.
The other two changes of the plan were not made. Clearing six table bits
in the rotator instead of four at loads 1 to 4 costs up to 0.16 dB of SNR
for uncoded 16-QAM at a bit error rate of 1e-3, and the register gate on
its low products would need a reset into the rotator.

Fifth attempt, a budget on run 9
================================

The fifth attempt is a budget on paper, measured on the routed database of
run 9 (the release run of 1.0) with its SPEF, at TT and with the zero-delay
activity of the bench dumps, the eight SRAMs excluded. No RTL, bench or
layout was changed for it. Its figures come from the runs below.

.. table:: Sources of the fifth attempt

   ====  ====================================================  ==============================================
   Key   Run                                                   Output
   ====  ====================================================  ==============================================
   R9    ``make check-power`` inside run 9's ``make signoff``   ``power_by_unit.txt`` and the four dumps
   CB    ``make power-budget`` on the netlist, SPEF and dumps   Power and activity of every cell at each load,
         of R9 (``scripts/power_cells.tcl``,                    a clock-only pass, the clock path of every
         ``scripts/power_budget.py``)                           sink, and the tables below
   NP    ``make power-nopilot`` on run 9's routed database      ``power_by_unit.txt`` with the burst without
                                                                pilots in place of ``partial4``
   T4    Trial 4 above                                          Synthesized netlists of the RTL and the trial
   ====  ====================================================  ==============================================

``make power-budget`` checks that its netlist is the one that the dumps
simulated, that every pin is annotated at every load and that its cells add
up to the totals of ``power_by_unit.txt``. It failed as it should on a
folder without the ``partial4`` dump (``power_cells: FAIL input
.../partial4.vcd is missing or empty``), on a bench log without an idle
window, on a damaged cell line and on a wrong reference total.

Where the power goes
--------------------

The table below repeats the layout of the run 6 table for run 9, with the
burst without pilots beside ``partial4``. The burst has every data
subcarrier at 4 bits, no pilots and so no phase or slope to remove
(``tests/cases/partial4_nopilot``). The bench knows no name for it, so
``make power-nopilot`` runs it as ``partial4`` from a work folder whose
``tests/cases/partial4`` is this case. The bench passed on the routed
netlist, and the other three loads gave exactly the figures of R9.

.. table:: Standard-cell power of run 9, mW (R9, NP)

   ==============================  ======  ========  =========  ======  =====
   Part                            Full    partial4  No pilots  Mixed   Idle
   ==============================  ======  ========  =========  ======  =====
   Equalizer lanes                 5.752   5.725     5.645      5.805   0.057
   Equalizer gate branch (tree)    1.600   1.600     1.601      1.601   0.002
   Clock trunk, ungated            1.847   1.840     1.840      1.837   1.748
   Rotator lanes                   5.674   3.688     2.765      3.587   0.065
   Rotator gate branches           0.944   0.944     0.944      0.944   0.002
   Demapper lanes                  6.731   3.169     2.997      2.571   0.077
   Demapper gate branches          4.383   2.412     2.456      1.924   0.004
   Packer and its branch           1.915   1.892     1.884      1.962   0.021
   Output queue and its branches   2.501   1.250     1.283      0.843   0.040
   Hold buffers                    1.362   1.115     1.091      1.125   0.002
   Rest, by difference             5.653   5.518     5.373      5.712   1.192
   Total                           38.362  29.153    27.879     27.911  3.210
   Ratio to full load                      76.0%     72.7%      72.8%   8.4%
   ==============================  ======  ========  =========  ======  =====

The burst without pilots draws less than ``partial4``, not more as the
earlier record expected. Its rotators turn every subcarrier by zero, so
their multipliers hardly switch (2.765 against 3.688 mW), and that
outweighs the 32 more data subcarriers a symbol. The limit is therefore
judged on ``partial4``, the higher of the two.

The report of R9 charges the 61 split buffers of the clock repair (0.770 mW
at full load) to the top level. CB charges every tree cell, split buffers
included, to the unit whose gate it hangs below, as the next table shows.
Its hold buffer row holds only the 12,043 hold cells named at the top
level. The other 950 of the 12,993 carry the name of the unit whose net
they buffer (``clock_hold.rst``, section 1) and are charged to that unit.

From release 1.2 on, the power check charges the split buffers to the
branch of the net that they hang on, as CB does. Run on run 10's routed
database and workload dumps, which repeat run 9, it moves only the rows
below. Totals and ratios do not change.

.. table:: Rows of the power check that move when split buffers join their branches, run 10, mW

   ==============================  ================================  ================================
   Row                             Split buffers at the top level    Split buffers in their branches
                                   (full, partial4, mixed, idle)     (full, partial4, mixed, idle)
   ==============================  ================================  ================================
   Equalizer gate branch (tree)    1.600, 1.600, 1.601, 0.002        1.641, 1.641, 1.641, 0.002
   Clock trunk, ungated            1.847, 1.840, 1.837, 1.748        2.272, 2.265, 2.262, 2.173
   Rotator gate branches           0.944, 0.944, 0.944, 0.002        1.126, 1.126, 1.126, 0.002
   Demapper gate branches          4.383, 2.412, 1.924, 0.004        4.398, 2.428, 1.939, 0.004
   Packer and its branch           1.915, 1.892, 1.962, 0.021        1.933, 1.910, 1.981, 0.021
   Output queue and its branches   2.501, 1.250, 0.843, 0.040        2.520, 1.258, 0.848, 0.040
   Rest, by difference             5.653, 5.518, 5.712, 1.192        4.953, 4.828, 5.026, 0.767
   Clock tree and gates            10.959, 8.764, 8.218, 1.779       11.729, 9.522, 8.974, 2.204
   ==============================  ================================  ================================

The clock tree with its gates now reads 11.729 mW at full load, the figure
that CB gives for the tree, its gates and the split buffers. The column
without pilots was not computed again.

.. table:: Power by unit with its clock tree, mW (CB)

   ===============================  ======  ========  ======  =====  =============
   Part                             Full    partial4  Mixed   Idle   partial4/full
   ===============================  ======  ========  ======  =====  =============
   Equalizer, lanes and tree        7.348   7.321     7.401   0.059  99.6%
   Front units and their trees      3.028   3.031     3.103   0.421  100.1%
   Clock trunk                      2.154   2.154     2.154   2.154  100.0%
   Symbol buffer and reader         1.112   1.131     1.195   0.046  101.7%
   APB, registers, top-level cells  1.243   0.941     0.972   0.317  75.7%
   Hold buffers                     1.362   1.115     1.125   0.002  81.8%
   Rotator, lanes and tree          6.811   4.824     4.724   0.068  70.8%
   Demapper, lanes and tree         10.848  5.465     4.405   0.081  50.4%
   Packer and its tree              1.936   1.912     1.984   0.022  98.8%
   Output queue and its tree        2.520   1.258     0.847   0.041  49.9%
   Total                            38.362  29.153    27.911  3.210  76.0%
   ===============================  ======  ========  ======  =====  =============

The first six rows are work that no change of the back half reaches. They
draw 15.69 mW at ``partial4``, 40.9% of full load, against a limit of
24.94 mW. The back half (rotator, demapper, packer and output queue) may
then draw 9.24 mW at ``partial4``, which is 41.8% of its 22.11 mW at full
load for 40% of the LLR bits.

Activity and clock gates
------------------------

The duty of a clock gate is the transition count of its output clock over
that of its input clock in the power window. The main gates are listed
below (CB).

.. table:: Enable duty of the clock gates (CB)

   =====================================  =====  =====  ========  =====
   Gates                                  Count  Full   partial4  Mixed
   =====================================  =====  =====  ========  =====
   Equalizer unit gate                    1      0.923  0.923     0.923
   Rotator unit gates                     2      0.922  0.922     0.923
   Demapper unit gates                    2      0.922  0.922     0.922
   Demapper register gates, slot 0        20     0.969  0.969     0.849
   Demapper register gates, slot 1        20     0.969  0.969     0.365
   Demapper register gates, slots 2 to 4  60     0.969  0.000     0.000
   Packer unit gate                       1      0.922  0.922     0.922
   Output queue entry gates               16     0.056  0.022     0.014
   Estimator unit gate                    1      0.926  0.926     0.926
   =====================================  =====  =====  ========  =====

The unit gates of the data path open for 0.922 of the window at every load,
which is the share of cycles that carry an input beat (6,656 in 7,222). The
rotator therefore turns a subcarrier in every input cycle at every load,
and no cycle is left over for one rotator lane to serve both subcarriers,
as the earlier status of this record suggested. The rotator has no register gate. Its
logic other than flip-flops draws 2.38 mW at ``partial4``, and 97 and 106
of its 362 flip-flops a lane are clocked without changing.

The demapper branch of both lanes is split below by the gate that each
part hangs from (CB).

.. table:: Demapper clock branch, mW (CB)

   ==========================================  =====  =====  ========
   Part                                        Cells  Full   partial4
   ==========================================  =====  =====  ========
   Tree below the unit gates                   109    0.978  0.978
   Register gate cells                         104    0.292  0.142
   Tree below the slot 0 register gates        70     0.594  0.594
   Tree below the slot 1 register gates        74     0.605  0.605
   Tree below the slots 2 to 4 register gates  227    1.822  0.002
   Tree below the gain register gates          12     0.107  0.107
   ==========================================  =====  =====  ========

The slots 2 to 4 already stop at ``partial4``. What runs there is the tree
below the unit gates, which feeds all 52 register gates of a lane, and the
slot 0 and 1 trees, which do the work of the load. The clock tree with its
gates and split buffers draws 11.73 mW at full load (30.6%) and 9.52 mW at
``partial4``. The 12,043 hold buffers named at the top level draw
1.362 mW at full load and 1.115 mW at ``partial4``. How much of that the 100 ps of register skew
causes was not measured.

Budget
------

Each change below is measured on the present tree. Where a new tree could
free more, its bound charges the tree below the gate to the gate's sinks in
proportion. The full-load cost of A is that of trial 4 (T4). Those of B and
C count their enable logic at the measured means of 0.33 uW a logic cell
and 1.13 uW a flip-flop clock pin, and a register gate at 2.19 uW (CB), and
they are estimates.

.. table:: Changes of the budget

   ===  ==============================  ===========================================  ===============  ==========
   No.  Change                          Mechanism                                    partial4 (mW)    Full (mW)
   ===  ==============================  ===========================================  ===============  ==========
   A    Demapper slots 2 to 4 on a      The slot 2 to 4 register gates hang from a   -0.148, bound    +0.092
        unit gate of their own          new gate, opened by a label count above 2    -0.394
   B    Rotator low product and sum     128 flip-flops held at loads 1 to 4 and      -0.135, bound    +0.012
        bits held                       cleared once after a full-precision word     -0.324
   C    Packer ``merged`` bits 40 to    Held while a word carries 8 LLRs or fewer    -0.181, bound    +0.005
        99 held                                                                      -0.278
   D    Rotator sine and cosine         Held while the table index holds, at every   -0.230, bound    -0.230,
        registers held                  load                                         -0.480           bound
                                                                                                      -0.480
   E    Every hold buffer removed       A bound with no design behind it             -1.115           -1.362
   F    Rotator clears 6 bits instead   A change of function, up to 0.16 dB of SNR   -1.1, estimate   0
        of 4 at loads 1 to 4            for uncoded 16-QAM at a bit error rate of
                                        1e-3
   G    Narrow packer path for words    The bound is the packer's whole logic at     -1.064, bound    0
        of 8 LLRs or fewer              ``partial4``
   ===  ==============================  ===========================================  ===============  ==========

The changes are applied in order at their bounds in the next table. The
limit follows full load, so D and E, which lower both loads, gain far less
than they would at partial load alone.

.. table:: Budget after each change, at the bounds

   =====  =============  =====  =========  ==========  ==============
   After  partial4 (mW)  Ratio  Full (mW)  Limit (mW)  Over limit (mW)
   =====  =============  =====  =========  ==========  ==============
   Now    29.153         76.0%  38.362     24.935      4.218
   A      28.759         74.8%  38.454     24.995      3.764
   B      28.435         73.9%  38.466     25.003      3.432
   C      28.157         73.2%  38.471     25.006      3.151
   D      27.677         72.9%  37.991     24.694      2.983
   E      26.562         72.5%  36.629     23.809      2.753
   F      25.462         69.5%  36.629     23.809      1.653
   G      24.398         66.6%  36.629     23.809      0.589
   =====  =============  =====  =========  ==========  ==============

No budget that the specification allows reaches 65%. Every gating change at
its bound, with every hold buffer gone, leaves ``partial4`` at 72.5%. A
precision cut in the rotator, which is a change of function, and a packer
path whose logic costs nothing still leave 66.6%. The rotator limits the
budget: it turns every data subcarrier in every input cycle, at every load,
and keeps 70.8% of its full-load power at ``partial4``. Behind it, 15.69 mW
at ``partial4`` is work that the specification fixes at every load, the
equalizer at full precision alone 7.32 mW. As the plan of this attempt
set out, no RTL or layout is built for it, and the row stays in
``signoff/pending``.

What was not run
----------------

* None of the seven changes was built. The bounds charge a new tree in
  proportion to sinks, the full-load costs of B and C come from mean cell
  powers and not from a netlist, and F rests on a scaling of the rotator's
  arithmetic by operand widths.
* The burst without pilots ran on the routed netlist only, not on the RTL.
* The hold buffers' link to register skew was not measured.

Status
======

The limit is missed after five attempts. Run 9 gave full load 38.362 mW,
``partial4`` 29.153 mW (76.0%), the burst without pilots 27.879 mW (72.7%),
mixed 27.911 mW (72.8%) and idle 3.210 mW (8.4%). The best figure on a
routed layout is that of run 6 with trial 1, 75.8% at ``partial4`` (72.6%
mixed). The budget of the fifth attempt shows that the back half would
have to scale with the LLR bits down to 41.8% of its full-load power,
which the rotator, working in every input cycle, does not allow within the
specification.
