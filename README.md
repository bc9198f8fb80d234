# Bintulu-LDG

Bintulu-LDG is a four-channel low-distortion generator back end for audio
analyzers, built as one flat IHP SG13G2 chip (`ldg_chip`) with a 68-pad ring and
ten single-port SRAMs, clocked at 122.88 MHz. Each channel sums a fundamental and
eight cancelling harmonics from a quarter-wave sine table, interpolates by 128
through two half-band stages and a fifth-order CIC, and drives an external
segmented DAC through a noise shaper with a 6-bit quantizer, one code every five
cycles. A correlator takes the analyzer ADC's samples from a four-slot TDM input
and an LMS updater adjusts the injection terms. Configuration, table loading,
memory BIST and readback run over a daisy-chained register ring.

![layout](runs/layout.png)

The picture is the routed chip of run sign3b (`make snapshot STAGE=6_final`),
with the ten memories and the pad ring.

The specification is `doc/spec.rst`, the pins and registers are in
`doc/interface.rst`, the board-level notes in `doc/integration.rst`, and the review findings with their covering tests are in
`doc/design_review.rst`.

## Targets and measured results

The chip is not signed off. Two whole `make signoff` runs in clean clones have
reached their verdicts (runs/signoff_run.rst). Run sign1 (19ac2fc, the frozen
RTL) ended SIGNOFF FAIL. Run sign2 (f0655e3) ended SIGNOFF OPEN: 22 checks
passed, and mutants, rtl, routing, drc, slack, clocks and electrical were
open. Run sign3b (c54ddff: registers at every receiver of the cross-die
controls, the fitted wire RC, the kit's metal fill) reached its final
database; its whole sign-off run had not ended when this table was written,
and `signoff run --only slack,clocks,electrical,routing` gave its timing
figures ("only"). Other figures of sign3b come from the project's own
extraction with the flow's RCX rules and sign-off's capacitance scale ("own"). The table gives each target of the
specification against the latest measured figure, with the commit and run
behind it. Figures marked "tree" or "guides" rest on placement or
global-route parasitics, all others on extraction of the routed chip.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Main clock | 122.88 MHz (8.138 ns) | slow func setup -3.70 ns (ring cmd_q to cstate_q over two unbuffered nets), 121 endpoints, TNS -120 ns, recovery -0.15 ns (only); sign-off of sign2: -5.37 ns, TNS -678 ns | c54ddff, run sign3b; f0655e3, run sign2 | open |
| Placed timing bar, within 5% of the period | WNS no worse than -0.41 ns | +0.002 ns after the tree's repair (tree); +0.001 ns after repair on the guides (guides, run sign3) | 3ea1e97, runs sign3 | met before routing |
| Hold, every mode | met at the fast corner | -0.549 ns fast (360 endpoints), -0.337 ns slow, at the memories' data inputs (only); sign-off of sign2: -0.127 ns | c54ddff, run sign3b | open |
| Capture mode at speed | met | recovery -5.60 ns from rst_n through the reset stages' test-mode bypass, 7,801 reset pins (only) | c54ddff, run sign3b | open |
| Clock insertion from the pad | 3.5 ns or less | 3.617 ns slow, 1.824 ns fast (own); 3.220 ns at the tree | c54ddff, run sign3b | open |
| Clock skew, main domain | 0.6 ns or less | 1.136 ns slow, 0.784 ns fast (own); 0.564 ns slow at the tree | c54ddff, run sign3b | open |
| Clock-pin slew | 150 ps at the typical corner | 29 of 8,667 pins over, worst 344 ps (only) | c54ddff, run sign3b | open |
| Starting utilization | 52% | 51.91% at a core of 1,686.72 x 1,689.66 um, die 2,454 um | c4b1289 (RTL freeze), run freeze | met |
| Cells | 126,000 or fewer (planned size corrected after the first synthesis; the requirements' estimate was about 31,000 placed) | 66,976 in the synthesis statistics (63,324 in sign-off's count of sign2's netlist), NS_ORDER 5 | 3ea1e97, run sign3 | met |
| DAC code rate | one code every 5 cycles | 5 cycles (bench_code_cycles) | f0655e3, run sign2 | met |
| Adaptation delay | 640 cycles or less | 264 cycles (bench_adapt_cycles) | f0655e3, run sign2 | met |
| Bench coverage | 90% of lines and of branches | coverage check passed (3 of 3 items) | 58bbd9e, CI dry run | met |
| Bench mutants | 85% of 30 over all modules, 70% of 20 in control logic | 27 of 30 (90%) over all modules, 18 of 20 (90%) in control logic | 12d03f3, `signoff run --only bench,mutants` | met |
| Static IR drop | 1.6% at the workload's power (2% at 1.25 x) | 0.46% VDD, 0.42% VSS | f0655e3, run sign2 | met |
| Supply electromigration | under 60% of the LEF limit at 1.25 x power | 67.1% (VSS, a cell's Metal1 pin finger at the rail near the south-west supply pad) | f0655e3, run sign2 | open |
| Clock trunks | twice minimum width or more | 10 of 96 trunk segments at minimum width, at pin access | c54ddff, run sign3b | open |
| Signal layers | Metal1 to Metal5 | no signal or clock wire above Metal5 (1,127,820 shapes); sign-off's routing check 5 of 5 (only) | c54ddff, run sign3b | met |
| TopMetal2 spacing | 5 um beside wide lines over 50 um | no place closer | 19ac2fc, run sign1 | met |
| Idle power | 15% of full load or less | 13.7% (5.88 mW idle, 42.96 mW at full load) | f0655e3, run sign2 | met |
| Four-state reset, scan shift, BIST on the netlist | pass | scan shift and memory BIST with planted faults pass on sign2's final netlist (runs/netlist_tests.rst); gatesim 24 of 24 in sign2 | f0655e3, run sign2 | met |
| LVS | clean | 28 of 28 items passed | f0655e3, run sign2 | met |
| DRC | clean | sign-off: global Metal2 density 29.7% (35% asked), 8 windows under 25%; with the kit's filler the kit's density deck reads Metal2 38.65% and no window outside its limits on sign2's layout | f0655e3, run sign2 | open |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN | f0655e3, run sign2 | open |

Open items with their figures stand in `signoff/pending`.

The mutants check of `signoff run signoff/ldg_chip.toml --only bench,mutants`
at 12d03f3 passed with 27 of 30 mutants caught over all modules (90%) and 18
of 20 in control logic (90%). The idle and memrw runs hold `trig` high through
a refused start and through a stop, which catches the run control's trigger
register held at 0 (ldg_run_ctrl.sv:290). The five survivors change no output
under any input that the specification allows, so no bench test can catch
them:

- ldg_tone.sv:556, the tone results kept through the clear. A run always
  starts at cycle 0, and each channel's result is written at cycle 51, 87,
  123 or 159 of every period, before tone_valid hands all four to the lanes,
  so a result left from an earlier run is never read.
- ldg_corr.sv:101, bit 34 of the inverted carry row forced to 1 in one term
  of the negation's carry-save adder. Every product of the correlator's
  multiplier is below 2^46, the largest being a 23-bit reference magnitude
  times a weighted sample below 2^23, so its high part (product / 4096) is
  below 2^34. Neither carry-save row can then have bit 34 set, both inverted
  rows carry the product's sign there, and forcing one of them to 1 leaves
  their AND unchanged.
- ldg_corr.sv:206, job_negative loaded in every cycle but the one that starts
  the job. It is correct from the job's second cycle until the next slot,
  and the job reads it only for the Hann weight product, after its fetch and
  before its sums. The next slot arrives at least 24 bit clocks (120 cycles)
  after the last, even when an early `tdm_fs` restarts the frame, and a job
  ends before then.
- ldg_tdm_rx.sv:82, hold_valid without reset. Every reset acts on both sides
  of the receiver at once, and the slot toggle changes only at the end of a
  slot, which also sets hold_valid, so the clk side never sees a toggle while
  hold_valid is low.
- ldg_icg.sv:13, the root gate's test enable held high. The gated units
  advance only in CLEAR, RUN and BIST, and the one change at the pins is that
  a BIST started from IDLE ends one cycle earlier, because the controller
  sees the request before the gate opens. The specification does not fix the
  BIST length to the cycle. Sign-off sets such a mutant aside when
  `[[inserted]]` holds `scan_en` at 0, but that analysis does not finish on
  this design.

The requirements estimated about 31,000 placed cells. The first synthesis
counted about 95,000 logic cells at shaper order 7, and 59,351 at order 5
with one time-shared shaper and shared multipliers (runs/first_synthesis.rst
gives the count by unit). The shaper order cannot go below 5, and the
correlator, the four half-band lanes and the CIC stages hold most of the
cells, so the planned size was corrected to the measured one (about 63,000)
with a ceiling of twice that, 126,000 cells.

Every signal port of the padded chip is a bond pad on TopMetal2, so the
routing limit no longer names a top layer. `signoff/check_top_layer.tcl`
measures instead that no signal or clock wire runs above Metal5 on the final
database; `make signoff` runs it, and `make check-scripts-fail` shows it
failing on a net routed through TopMetal1 (`tests/cases/top_layer_high.def`).

## RTL freeze

The RTL is frozen at commit c4b1289. Its synthesized netlist holds 58,888
standard cells with scan flip-flops (0.874 mm2) beside 0.606 mm2 of SRAM, which
at 52% starting utilization sets a core of 1,686.72 x 1,689.66 um and a die of
2,454 x 2,454 um. `LDG_CORE_SIDE` in `flow/config.mk` fixes that outline. A
later RTL change needs a reason from a report, a review finding or a failing
test.

Two changes followed the freeze, each for a sign-off timing report. The
first routed database (run sign1) read -4.23 ns at the memory BIST's compare
registers, whose logic took the raw macro outputs across up to 900 um of wire
in the cycle after each read. The wrappers now load their read registers on
BIST reads too, and the BIST compares those registers. Run sign2 then read
-5.37 ns from the run controller's state through the clear-enable logic to
the clear copies, which fed units across the whole core in one cycle, and
-0.70 ns of recovery from the reset synchronizer to 240 reset pins. Run,
clear, cycle count, the BIST port and the BIST hold are now registered at
every receiver, and each unit releases its reset through a local stage. The
specification's RTL freeze section gives the cycle relations that changed.

## Tools

The project needs the machine's `signoff` command (the sign-off judge), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus
Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Test command

    make ci

`make ci` runs `signoff run signoff/ldg_chip.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its constraint and supply checks,
`signoff run --early` on the placed database, the floorplan and scan check,
and each of the project's own sign-off scripts on its bad input
(`make check-scripts-fail`). `.ci/run` installs what it needs and calls it. Unit benches of every block run with
`tests/units/run_units.sh`, `tests/units/run_adapt_units.sh` and
`tests/units/run_ctrl_units.sh`.

## Layout

`make place` synthesizes the RTL and places it, `make cts` builds the clock
tree, and `make route` and `make final` continue to the GDS. Every stage
estimates wires with the RC that `flow/wire_rc.tcl` fits to the routed
chip's extraction (runs/rc_correlation.rst). Hold is repaired after the tree
with 0.15 ns of margin, after design rules have been repaired once more.
Design rules, setup and hold are then repaired on the global-route
parasitics in up to three rounds (`flow/grt_repair.tcl`), each legalizing
only the new and resized cells and rerouting only the changed nets.
Timing-driven placement stays off, because it aborts in OpenSTA (run t1).

With `ECO=1`, `flow/eco.tcl` repairs hold in every mode at both corners on
the extracted routed database and routes the changed nets only. It extracts
in a session of its own, because extraction rewrites the wires as ordered
paths that the detailed router then reads back on the wrong layers (30,301
markers on run sign3b's routed database, against 4 without extraction). A
trial round on run sign3b, capped at about 100 hold buffers, routed clean in
86 minutes, but legalization moved its buffers up to 326 um and setup fell
from -5.60 to -6.34 ns, so the round stays off by default. `make final` adds
the kit's seal ring, the flow's fill, the kit's metal filler over the whole
die and gap fill among the core's routes (`flow/finish_gds.py`,
runs/metal_fill.rst). `make views` writes the hand-off views (GDS, LEF
abstract, Liberty and SPEF per corner, netlists with and without supply
pins, an SDC per mode) and reads each back with its consumer. `make signoff`
rebuilds every level from a clean checkout, runs
`signoff run signoff/ldg_chip.toml --record` (which writes runs/signoff.csv),
then the project's own scripts under `signoff/` (`make signoff-scripts`), the
comparison of the views' slacks with the run's (`make views-compare`) and the
delivery reports (`make reports RUN=NAME`). `FLOW_THREADS` sets the thread
count of every stage (8 unless given); results repeat only at the same count.
