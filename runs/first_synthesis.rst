.. ====================================================================
.. first_synthesis.rst   Cell count by unit at the first synthesis
.. ====================================================================

==============================
First synthesis: cells by unit
==============================

The block was synthesized hierarchically by ``make synth`` (Yosys, ASAP7 SS
libraries, LVT, RVT and SLVT, clock gates inferred) on the RTL of commit
f30c107 with ``SINCOS_ENTRIES`` = 256. Cells are counted in the synthesized
netlist, before scan stitching, tree building and repair, so hold buffers are
not included. The table gives each unit against its planned count.

.. table:: Cells by unit

   ================================  =================  =============
   Unit                              Cells              Planned
   ================================  =================  =============
   Equalizer lanes                   2 x 5,206          2 x 5,500
   Pilot estimator (both CORDICs)    6,754              5,000
   Pilot constants (table loader)    1,660              1,000
   Rotator lanes                     2 x 5,359          2 x 6,000
   Demapper lanes                    9,009 and 9,035    2 x 4,500
   LLR packer                        3,799              3,000
   LLR output queue and skid         5,611              in overhead
   Input queues (FFT, table)         1,067 and 1,325    in overhead
   Symbol buffer reader              1,088              1,000
   Control, APB and registers        about 2,900        3,000
   Total, with 8 SRAMs               72,600             50,000
   ================================  =================  =============

The table size was then varied with the rest of the RTL unchanged.

.. table:: Block size against the sine table

   ================  ===========  =============
   SINCOS_ENTRIES    Cells        ROM per lane
   ================  ===========  =============
   128               72,065       497
   256               72,600       about 880
   1,024             75,176       about 2,240
   ================  ===========  =============

No table size reaches 50,000 cells, so ``SINCOS_ENTRIES`` is set to 128, the
value nearest the plan, and the planned size is corrected to about 72,000
cells in the specification. The demapper lanes are twice their plan, because
of the exact max-log search per bit and the path for samples beyond the
outer levels. The output queue of 16 beats, which keeps ``llr_ready`` out of
the datapath, was not in the plan. The 128 and 1,024 builds were made from a
working tree a few edits away from f30c107, so those two counts are
approximate.

SLVT cells were 31.6% of the synthesized cells (limit 35%). Of 8,509 flops,
95.7% are clocked directly by one of the 117 inferred or explicit clock gates.
