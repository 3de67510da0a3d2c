.. ====================================================================
.. trial_placement.rst   Trial placement at 889 ps
.. ====================================================================

=========================
Trial placement at 889 ps
=========================

The full design was taken through ``make place``: synthesis, scan swap,
floorplan, macros, power grid, pins, global placement with chain stitching,
repair and detailed placement, 12.3 minutes on 8 threads. Timing is at SS with
ideal clocks.

Run 1 missed by 52 ps in the rotator lane and the estimator. The RTL then got
a third equalizer multiply stage, one adder per CORDIC step, a
non-restoring divider for the pilot constants and the estimator split into
pieces of at most 12 x 8 bits (commits 9e16a3e, c6eec63). Run 2 missed by
21 ps, in the FFT input queue, whose head was read through a multiplexer.
Keeping the head in entry 0 (3901c3c) and issuing the first beat of a burst in
the cycle it is judged (70f5510) gave run 3, which meets setup.

.. table:: Before and after

   =====================  ==========  ==========  ==========
   Figure                 Run 1       Run 2       Run 3
   =====================  ==========  ==========  ==========
   WNS at SS (ps)         -52         -21         +3.75
   TNS at SS (ps)         n/a         n/a         0
   Core (um)              n/a         n/a         192.4 x 153.9
   Utilization            52%         52%         51.8%
   =====================  ==========  ==========  ==========

The worst path of run 3 runs from the rotator's registered load code through
the precision and isolation multiplexers into the first half of a product:

.. code-block:: text

   Startpoint: u_back/g_lane[0].u_rotator/entry_word[27]$_DFF_P_
   Endpoint: u_back/g_lane[0].u_rotator/qs_high[15]$_DFF_P_
   worst slack max 3.75
   tns max 0.00

The decoded load code selects the zeroing and reduced-precision multiplexers
of four operands, which fan out 12 to 24 ways in the same cycle. Decoding the
code one stage earlier would give about 150 ps, and is the first change if
the slack is lost after the clock tree.

The picture ``trial_place.png`` shows run 3: the table row along the north
edge (T0, channel, T2 and T1, channel, T3), the symbol buffer pairs along the
south edge, the soft blockages in the channels (hatched), the keep-out in the
north-east corner, and the pins on their edges. Hold (TNS -498 ps before
repair), the clock tree and routing were not run in this record.
