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

Status
======

The limit is missed after four trials. On run 8, whose tree and repair
changed but whose RTL did not, ``make check-power`` gave full load
38.362 mW, ``partial4`` 29.153 mW (76.0%), mixed 27.911 mW (72.8%) and idle
3.210 mW (8.4%). The best figure is that of run 6 with trial 1, 75.8% at
``partial4`` (72.6% mixed). Most of the partial load
is work that the specification fixes at every load, so the ratio will not
reach 65% without a change of the back half's architecture, such as sharing
one rotator lane between both subcarriers at loads of 4 bits or fewer.
A burst at load 4 without pilots is also in the class and would carry about
3% more back-half work than ``partial4``; it has not been measured.
