###############################
01 Lockstep lanes at synthesis
###############################

The number of RS(20,16) decode lanes, LANES on ``dorab_ddc``, was to be set
after the first synthesis to whichever of 2 and 3 comes nearest 50,000 cells
(design review, R1). The complete RTL was synthesized at both values with
``make lanes``: Yosys with the slang frontend, flat, RVT at SS, ABC's speed
script at a 909 ps target, DFFHQx4 barred so that flops map to DFFHQNx1.

The counts are given in the following table. Logic cells leave out buffers
and tie cells, as the sign-off size check does. The area is the standard
cells' alone, before scan.

==================== ============= ============= ==========
Figure               LANES = 2     LANES = 3     Difference
==================== ============= ============= ==========
Cells                121,789       125,776       +3,987
Logic cells          112,937       116,745       +3,808
Buffers              8,850         9,029         +179
Flops                27,122        27,934        +812
Cell area            17,218.3 um2  17,809.7 um2  +591.4 um2
==================== ============= ============= ==========

The lines of the reports::

    build/flow/lanes2/synth_stat.json: cells 121789, logic_cells 112937, buffers 8850, ties 2, flops 27122, srams 8, cell_area_um2 17218.3
    build/flow/lanes3/synth_stat.json: cells 125776, logic_cells 116745, buffers 9029, ties 2, flops 27934, srams 8, cell_area_um2 17809.7

LANES = 2 is the nearer, and is the flow's default (``flow/settings.tcl``).
The third lane costs 3,808 logic cells, where the specification's unit
table (section 4) expected about 6,000.

Both counts lie far above the planned 50,000, at 2.26 and 2.33 times, and
above the 100,000 of the specification's ceiling, though within the 1.5
times that ceiling that the sign-off size check allows. The flops alone are
27,122, of which 14,148 sit in the two subchannel ports (the expected-tag
FIFOs hold 6,248 and the write-data FIFOs 2,576) and 3,344 in the sequencer
(2,587 in the tracker table). The standard-cell area is 2.5 times the
planned 7,000 um2, so the outline derived from it is larger than the
specification's first estimate of 78 by 311 um (physical design, section 1).

Not run: the flow beyond synthesis at LANES = 3, and an area-driven ABC
script, which would give fewer cells for slower logic.
