.. ====================================================================
.. power_estimate.rst   Power by unit on the synthesized netlist
.. ====================================================================

========================================
Power by unit on the synthesized netlist
========================================

``make power-estimate`` simulates the synthesized hierarchical netlist with
the testbench runs ``workload`` (full load), ``partial`` and ``idle``, dumps
the activity of each power window, and reports standard-cell power at the
typical corner (TT, 0.7 V, 25 C) by unit, without the eight SRAMs. The netlist
has no wire parasitics and the activity has no glitches, so every figure here
is an estimate. Every pin was annotated in all three runs.

The first estimate, on the netlist of 0f26e18, put partial load at 76.4% of
full load, against the limit of 65%. The equalizer lanes (5.5 mW) keep full
precision at every load, as the specification requires, and the input
queues, loader, tables, writer, control and estimator follow the beats, not
the load. The demapper slots then got registers that hold while their label
bit is unused (406b3b3), with the label bits decoded one stage earlier in the
rotator (3b53317).

.. table:: Before and after, mW

   ================  ===========  ==========  ==============  =============
   Unit              Full before  Full after  Partial before  Partial after
   ================  ===========  ==========  ==============  =============
   Demapper lanes    5.209        6.601       3.058           2.497
   Rotator lanes     4.191        4.275       2.580           2.663
   Packer            1.305        1.305       1.357           1.357
   LLR output queue  2.078        2.078       0.715           0.714
   Equalizer lanes   5.462        5.461       5.500           5.498
   Rest              2.75         2.76        2.83            2.85
   Total             20.993       22.481      16.044          15.578
   Partial / full                             76.4%           69.3%
   Idle / full       4.2%         3.9%
   ================  ===========  ==========  ==============  =============

Partial load fell by 0.47 mW, and full load rose by 1.49 mW, which the
estimate charges to the 44 added register gates a demapper lane, open at
every cycle of full load. Most of the change of the ratio comes from that
rise, so the gain is smaller than the ratio shows. Holding the rotator stages
for pilots and unused subcarriers and loading the packer's merge stage only
on valid words were both tried and measured worse (rotator 1.31 to 1.73 mW,
packer 1.36 to 1.46 mW at partial load), and were not kept.

Idle power meets its limit (3.9%). Partial load misses it by 4.3 points and
stands in ``signoff/pending``. The next change is to clear six low bits of
the sine table magnitudes instead of four for loads of 1 to 4, which would
quiet four of the eight rotator multipliers at partial load (about 1 mW by
estimate); it needs the model's bit-error check first and was not made. The
power of the final netlist with parasitics has not been measured.
