.. ====================================================================
.. design_review.rst   Findings against the plan and their cover
.. ====================================================================

==============================
Mitchell-FEQ design review
==============================

1. Findings
===========

The plan was read against the requirements for faults in normal operation,
at limits, on errors and across mode changes, and its area, timing, latency
and power budgets were recomputed. Each finding below was shown with a
concrete failing case. The table gives the case, its severity, the fix that
the specification now carries, and the test or run that covers it.

.. table:: Findings of the first review

   ====  ========  ====================================================  ====================================================  ==============================================
   ID    Severity  Failing case                                          Fix                                                   Covered by
   ====  ========  ====================================================  ====================================================  ==============================================
   R1    high      At 4 bits a subcarrier the input, equalizer,          Precision scaled with the load after equalization,    Power script on the full, partial and idle
                   rotator and estimator switch as at full load, so      operand isolation of unused subcarriers and of LLR    runs, on the synthesized and the final netlist
                   partial load stays near 79% of full                   slices above the load, unit clock gates
   R2    high      A per-symbol flush costs a 513th beat and the         A symbol never needs more than 512 beats (10,240      Bench run ``long`` (64 symbols, one pilot,
                   output falls behind                                   LLRs at most), so the flush costs no lag. The         1,023 subcarriers at 10 bits), latency held
                                                                         packer has one beat of buffering for it               for every symbol
   R3    high      A table late by one cycle stalls the input or is      Ready flag per macro. A burst flips onto a table      Bench runs ``short`` and ``short_gaps``
                   discarded                                             still loading and stalls only on an unfinished macro
   R4    high      A wrong or missing table hangs both streams           Table IDs and rules 1 to 4 of specification section   Bench run ``tables``
                                                                         4.3; neither stream waits on the other without a
                                                                         bound
   R5    high      Flops behind closed clock gates keep stale state      The synchronized reset forces every gate open and     Bench run ``resets``
                   after a reset, and a registered ready counts a beat   closes the stream ports in the same cycle
                   that the block drops
   R6    medium    Crossings invent events or land writes after a        Receivers track the synchronizer output while either  Bench run ``resets``
                   reset of one side                                     side is in reset and for three cycles after; an
                                                                         aborted request is withdrawn; 40 ns minimum resets
   R7    medium    The angle of the total is biased when the pilots      Common phase at the centroid from theta_lo and        Bench run ``notch``, model test of the
                   are not symmetric (1.4 degrees with a notch)          delta                                                 residual phase
   R8    medium    Table macro pins faced away from the loader, and      Row T0, channel, T2, T1, channel, T3 of about         Floorplan check in CI, placed timing of the
                   the row did not fit                                   101 um, pins facing the channels                      table read path
   R9    low       The estimator could read the next table's pilot       Constants stored per bank, every symbol carries       Bench run ``alternate``
                   constants                                             its bank
   R10   low       The cell budget did not add up                        Rebalanced to 50,000 cells counted in the             Cell count of the first synthesis, recorded
                                                                         synthesized netlist                                   under runs/
   ====  ========  ====================================================  ====================================================  ==============================================

2. Findings of the second review
================================

A second reading of the plan found the cases below. Each was worked through
the specification as it now stands.

.. table:: Findings of the second review

   ====  ========  ====================================================  ====================================================  ==============================================
   ID    Severity  Failing case                                          Fix                                                   Covered by
   ====  ========  ====================================================  ====================================================  ==============================================
   S1    high      Without table IDs one late or missing table makes     Each table and burst carries a 4-bit table ID. An     Bench run ``tables`` (late, missing, stale and
                   every later burst drop the next burst's table, and    older shadow table is discarded, a newer one kept,    wrong-terminal tables), model tests of the
                   a late update of the active terminal's table is       and a burst waits up to ``TABLE_WAIT`` cycles for a   table rules
                   silently skipped                                      table still to come
   S2    high      Clearing low equalizer operand bits destroys weak     The equalizer keeps full 12 x 12-bit products at      Model tests of the arithmetic, bench runs
                   subcarriers (+12 becomes 0) and breaks the 12-bit     every load. Precision is cut only in the rotator,     ``partial`` and ``workload``
                   multiply                                              after equalization, where the amplitude is known
   S3    high      LLRs left in the packer at a symbol end leave with    Flush at every symbol end, marked by                  Bench runs ``workload``, ``long`` and
                   the next symbol (615 cycles), and waiting for an      ``llr_user[4]``; latency measured for every symbol    ``short``
                   FFT pause has no bound; the latency was measured
                   only at ``llr_last``
   S4    high      An asynchronously asserted reset can drop a ready     Both edges of each reset are synchronized, and the    Bench run ``resets``; the reset crossing is
                   or valid inside the neighbour's setup window          one synchronized signal closes the ports              listed in the sign-off configuration
   S5    high      After a reset in mid-table the MAC's held word is     ``first`` flags on both streams; after a reset the    Bench run ``resets`` (reset while a table and a
                   written at address 0 and a partial table is used      input and the loader discard until the next flag      burst are in flight)
   S6    medium    With every pilot in the upper half the common         The angle of the half that has pilots is the common   Bench run ``notch``, model test
                   phase is lost                                         phase, and the slope is zero
   S7    medium    The 14-step CORDIC on raw sums erred by up to 30      Sums normalized to 21 bits, 16 steps, angle kept      Model test of the CORDIC against atan2
                   LSB (0.17 degrees) for sums of 2^10 to 2^13, such     with four extra bits
                   as a single pilot
   S8    medium    A 1024-QAM corner (magnitude 2,806 at full scale)     Constellation levels at half scale (outer levels      Bench run ``notch`` (20 and 31 degree phases)
                   clipped in the equalizer's 12-bit saturation above    near +-1024, corner 1,403)                            with no bit error in the model
                   1.8 degrees of residual phase, 1.7% wrong decisions
   ====  ========  ====================================================  ====================================================  ==============================================

S7 and S8 were found while the reference model was written. The second
review's count of the cells that switch at every load (28,000 of
50,000, not 80%) was taken into the power plan. The partial-load limit now
rests on the demapper, packer and rotator savings, and on gating, and is
measured on the netlist.

3. Findings on the partial-load power changes
=============================================

A second clock gate for slots 2 to 4 of each demapper lane would have
changed the gating architecture, so it was reviewed together with two
rotator changes for partial load. Only the upper slot gate was implemented,
as a trial. On the synthesized netlist it left partial load at 72.2% of
full load against 72.3% and raised full load by 0.14 mW, so it was not kept
(``runs/power_partial.rst``). The table gives the findings.

.. table:: Findings on the partial-load power changes

   ====  ========  ====================================================  ====================================================  ==============================================
   ID    Severity  Failing case                                          Fix                                                   Covered by
   ====  ========  ====================================================  ====================================================  ==============================================
   P1    high      A register gate on the rotator's low products,        None, because this rotator gate was not               Not applicable
                   enabled by a flag that has no reset and not           implemented. A later version must set the flag
                   forced open in reset. After power-up the flag         and open the gate in reset, or zero the low
                   can be 0 with nonzero low products, and every         terms from the registered load decode
                   odd subcarrier at loads 1 to 4 is then wrong
   P2    medium    No bench run has loads 5 to 9, or a reduced word      Bursts appended to the ``framing`` case: loads 0      Bench run ``framing``, which failed on the
                   after a full one in the same lane, so the upper       to 15 in both lanes, full and reduced words           trial gate with its threshold at 3
                   slot gate passes every run with a threshold of        alternating, changes at beats 0 and 511, and
                   more than 3 label bits instead of more than 2         back-to-back tables at load 10, load 4 with a
                                                                         reduced first word, mixed loads and load 10
   P3    low       Clearing six table bits instead of four at            None, because this change was not implemented.        Not applicable
                   loads 1 to 4 loses up to 3.73% of the vector          The rotator keeps four table bits cleared
                   and 1.76 degrees of angle. Uncoded 16-QAM
                   needs 0.16 dB more SNR at a bit error rate of
                   1e-3 than with an exact rotator (0.06 dB today)
   P4    low       A burst at load 4 without pilots is in the            None yet. Such a burst has not been measured,         Not yet covered
                   partial-load class and carries 4,096 LLRs and         and the figure is still judged on ``partial4``
                   205 beats a symbol against 3,968 and 199 for
                   ``partial4``, about 0.18 mW more
   ====  ========  ====================================================  ====================================================  ==============================================
