RTL timing rounds before the freeze
===================================

The placed netlist of 4cae50a missed setup by 6.31 ns at the slow corner in
func mode, with placement parasitics and before any repair. Grouping the
failing clk endpoints by unit showed adder chains of 7 to 10 ns in one stage
(CIC combs and integrators, the correlator tracker, the LMS saturating
subtract) and enables that fanned out from one register to every unit. Two
rounds of RTL changes followed, each checked by the unit benches and the chip
bench, bit-exact with the model, and placed with the flow (``make place``).

=====================  =========  =========  =========  ===========
Run (3_place)          WNS (ns)   TNS (ns)   Failing    Cells
=====================  =========  =========  =========  ===========
base, 4cae50a RTL      -6.31      -5,658     4,055 +    61,672
rtlA, ab0cba4          -4.39      -1,404     1,030      63,560
rtlA2, c4b1289         -3.09      -282       369        62,867
=====================  =========  =========  =========  ===========

Cells are those of ``synth_stat.txt``, mapper buffers included. The base
count of failing endpoints stopped at the report's limit.

The first round cut the CIC into 11-bit pieces with registered carries,
registered the correlator tracker's operands a step ahead, formed the LMS
borrow cases a state early and gave each unit its own run and clear
registers. The second took the ring's memory request from its own registers,
formed the run and clear next states from one-hot state copies, and
registered the tone engine's slot decodes and the correlator's operand
selects a cycle ahead. Worst slack by unit after the second round:

==============================  ==========  ==========
Unit                            rtlA (ns)   rtlA2 (ns)
==============================  ==========  ==========
Ring                            -4.39       -0.63
Run and clear copies            -3.89       -1.56
LMS                             -3.88       -3.02
Tone engine                     -3.47       +0.88
Tone parameter memory pins      -2.96       -3.09
Tone state memory pins          -2.89       -2.47
Correlator                      -2.48       -1.27
Half-band lanes                 -1.30       -0.87
Noise shaper                    -0.44       -0.47
==============================  ==========  ==========

Open
----

The worst paths left run from the ring through the priority chains of the
tone memories' arbiters, with the grant returned to the LMS in the same cycle
(about 5.4 ns in wires and arbitration). The specification defines that
same-cycle grant, so a registered ring grant is a change of the specification
and of its collision table, or the floorplan must put the ring beside those
arbiters. The clear copies still pass through the history arbiters, and the
lane MAC and the shaper input adder were not touched. No clock tree was built
on rtlA or rtlA2, and the paths between runs moved by up to 1 ns with
placement alone.
