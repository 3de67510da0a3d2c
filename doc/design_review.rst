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
   R6    medium    Crossings invent events or land writes after a        The event receiver tracks the toggles while either    Bench run ``resets``
                   reset of one side                                     side is in reset, and a toggle flips again only once
                                                                         pclk returns it. Requests are ignored while either
                                                                         side is in reset and for three cycles after, and an
                                                                         aborted request is withdrawn. 40 ns minimum resets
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

4. Findings on the planned clock structure
==========================================

The clock structure planned in specification section 6 was read against
the specification alone, with cell delays, pin capacitances and slews from
the kit's Liberty, by a reviewer who had no part in the plan, before any
of it was built into the flow. Four findings changed the plan's text (C1,
C5, C8 and C16). The others stay open for the build, because the prototype
trunk judged at the tree stage on the placement of release 1.2 missed the
plan's figures by more than any of them (``runs/clock_structure.rst``
section 9), so none of their covering runs has been made. The table gives
the findings.

.. table:: Findings on the planned clock structure

   ====  ========  ====================================================  ====================================================  ==============================================
   ID    Severity  Failing case                                          Fix                                                   Covered by
   ====  ========  ====================================================  ====================================================  ==============================================
   C1    high      The arms of 48, 20, 24 and 10 um put the taps on a    Arms of 48, 40, 24 and 20 um give the 48 by 40 um     Tree-stage trial with tap distance and arrival
                   grid of 48 by 20 um at y 49 to 109 um. Table          grid. Sinks beside the SRAM rows still lie up to 44   for each sink group. Not yet run
                   channels, symbol buffer strips and the tbl and LLR    um out, and their stage is not yet in the insertion
                   port registers then lie up to 47 um from a tap, past  table
                   the 24 um region net
   C2    high      One BUFx16f delay stage drives all register gates of  Open. Tap and stage nets are to be capped near 25     Tree-stage trials
                   a region: 21 ps for 2 gates, 40 ps and 59 ps of slew  fF, stages replicated in busy regions and tap loads   (``runs/clock_structure.rst`` section 9), then
                   for 20 gates on 150 um at SS. Tap buffers take 19.5   balanced. The prototype trunk of section 9 of the     sign-off clocks and electrical
                   to 28.6 ps for 0 to 6 clones, so taps differ by       structure record shows the same spread (97 ps at the
                   about 28 ps against 10 ps                             gate clock pins)
   C3    high      No insertion row covers registers behind a unit gate  Open. Such registers are to get a stand-in matched    Own clock report by gate group and sign-off
                   alone. They would arrive at about 208 ps, so table    to a register gate, or the plan must show that every  setup at SS. Not yet run
                   data launched at 228 or 238 ps into such multipliers  lane register sits behind a register gate
                   loses 20 to 30 ps
   C4    high      The SRAM outputs are registered beside each macro,    Open. The read registers are to hang on the taps of   Tree-stage trial and sign-off setup at SS on
                   so both critical paths launch at those read           their capture lanes or get a stated early offset,     both paths. Not yet run
                   registers, which lie outside the tap grid and have    with the setup of both paths quoted before the
                   no planned stage. About 27 ps to reach them costs 17  structure is adopted
                   to 27 ps of setup
   C5    medium    The SRAM clock pin loads 25 fF. A BUFx6f there takes  Each SRAM clock pin keeps a BUFx16f of its own, as    Sign-off hold at FF and electrical. Not yet
                   34 ps with 48 ps of slew at SS, so the pin runs 15    in 1.2, with its arrival set against its write and    run on the structure
                   ps late at SS and 7 ps at FF, which eats into the 50  read registers
                   ps of input hold
   C6    medium    The plan takes 30 ps for an ICGx4, while the          Open. The gate stage is to be derived for each        Tree-stage trial with gate-stage delay by
                   measurement gives 42.0 ps with its root wire. Gate    domain size, with large domains split and a stand-in  domain size. Not yet run
                   and local tree span about 52 ps for 9 flops and 98    chosen for each load (a BUFx5 is within 2 ps of an
                   ps for 960 flops, against 68 ps planned               ICGx4 at equal load)
   C7    medium    The 25 ps slew covers flop pins only. Inner pins      Open. The builder's slew target is to stay under 60   Own slew report at every tree pin and sign-off
                   reach 55 ps (ICGx4 with 8 buffers on 60 um), 59 ps    ps at every pin, with gate and stage loads capped to  electrical. Not yet run
                   (delay stage, 20 gates) and 76 ps (ICGx4 with 12      match
                   buffers on 80 um) at SS
   C8    medium    No Vt is named for the tree. A BUFx16f at 13 fF       The tree stays LVT, as in release 1.2, whose          Own clock report and the SLVT share check. Not
                   takes 22.8 ps at SS in SLVT and 34.5 ps in RVT, and   measured stage delays the derivation takes. The mid-  yet run on the structure
                   with RVT the mean would be near 340 ps                range of those delays is to be used
   C9    medium    Clones are clocked at 140 ps while burst control      Open. Every enable path is to be budgeted, with the   Sign-off gating setup at SS. Not yet run
                   launches at 228 to 238 ps, and the ICGx4 enable       enable registered once per region beside its clone
                   setup is 41 ps. Unit enables spread over up to 16     where less than 100 ps is left
                   regions lose 130 to 140 ps, and register gates under
                   clones 99 to 109 ps
   C10   medium    The RTL has one gate per unit, and the cloned         Open. The stage that clones and the names of the      Sign-off ``equiv`` on a cloned netlist. Not
                   netlist has up to 16 ICGs with a latch each. An       clones are to be stated, with the way the             yet run
                   equivalence check that pairs state points by name     equivalence check pairs them with the RTL gate
                   finds the clones unmatched
   C11   medium    With 50 ps of skew (31 ps at FF), 12 ps of OCV, 8 ps  Open. Chains are to be stitched within leaves, then   Sign-off hold in shift at FF and the scan
                   of uncertainty and 8 ps of SI hold, a direct Q to SI  within taps, ordering each crossing from a later to   shift check. Not yet run
                   link needs 59 ps against 28 ps of clock to Q. About   an earlier clock, with the shift hold cells counted
                   one link in ten crosses leaves
   C12   medium    The leaf saving was taken at SS with the default      Open. The clock power is to be derived at TT from     Power check on the workload, ``partial4`` and
                   activity, in which gated clocks toggle every cycle.   the bench's full, partial and idle activity, with     idle runs of a built tree. Not yet run
                   If gated leaves toggle in 60% of full-load cycles,    clones, stages, stand-ins and SRAM buffers counted
                   11.722 mW falls only to 10.0 mW, above 9.96 mW
   C13   low       The tbl registers lie 46 um and the southern LLR      Open. Each port group is to be tabulated with its     Sign-off clocks at every corner and the own
                   registers up to 70 um from a tap, so a stage of       tap, stages and arrival at SS and FF, on taps within  clock report. Not yet run
                   about 27 ps puts them 20 to 30 ps after the mean.     24 um
                   The 30 ps of the plan is not derived
   C14   low       The S1 to S2 channel spans x 115.5 to 132.5 um, so    Open. The root buffer is to be found by query and     Global route of the channel and the floorplan
                   the clk pin at 116.9 um sits in the pin strip of S1   placed outside both pin strips. The pins stay where   check. Not yet run
                   and the root buffer at the channel mouth              they are, as the outline and pins are fixed
   C15   low       The plan covers clk alone. The pclk pin sits between  Open. A short pclk structure is to be added with its  Sign-off clocks, electrical and timing for
                   the symbol buffer pairs, 35 to 130 um from the APB    insertion, slew and the hold of chain 8 in shift      pclk in both modes. Not yet run
                   registers past S0 and S1, and no stage, slew or
                   port-register figure is given for pclk
   C16   low       The plan compares against 300 ps and 60 ps, which     The text names them as the targets of the next        Own clock report against both
                   the budget table does not hold (445 ps and 178 ps)    release, which lie inside the budget
   C17   low       A 20 ps BUFx16f stands in for a 30 ps ICGx4, 10 ps    Open. The stand-in is to be matched to an ICG at the  Tree-stage trial with arrival by gate group at
                   of skew by design. From SS to FF the buffer scales    same load, which removes the gap at every corner      SS, TT and FF. Not yet run
                   by 0.675 and the ICGx4 by 0.60, leaving 10 ps at SS
                   and 4.5 ps at FF
   ====  ========  ====================================================  ====================================================  ==============================================
