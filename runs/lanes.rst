First synthesis and the choice of LANES
=======================================

The first synthesis of the complete RTL (commit ``bdf418f``) was run at both legal lane counts with the same script (``make synth``: SS corner, LVT first, clock gates inferred, registers kept), against the plan's target of about 50,000 placed instances.

=====  ======  =========  ===================  ==========================
LANES  cells   registers  area with macros     clock of 889 ps (estimate)
=====  ======  =========  ===================  ==========================
2      29,183  8,054      10,603 um2           missed by 1 ps
4      46,917  11,279     13,286 um2           missed by 3 ps
=====  ======  =========  ===================  ==========================

Four lanes come nearest 50,000 and double the throughput, so ``LANES`` stays at 4 (``rtl/fpn_pkg.sv``). Standard-cell area at four lanes is 7,434 um2, 14% above the plan's 6,500 um2. With 5,852 um2 of macros the outline at 53% starting utilization and 1.6:1 is a core of 201.15 x 125.82 um, and after scan replacement and placement the utilization is 57.3%.

The two-lane netlist was built from a copy of the tree with ``LANES = 2`` in the package and was not placed.
