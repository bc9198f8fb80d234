# Bintulu-LDG

**Not signed off.** The RTL carries two mends made after the last verdict:
SAMPLE_COUNT keeps its value through a datapath reset (afda8f5), and the
correlator's lookup multipliers keep the carry into bit 8 of their 8-bit
digits (c138b27). Run sign20 is the whole run of that RTL (c138b27, `make
signoff RUN=sign20 FLOW_THREADS=12` in a clean clone) and the latest
finished layout. It met setup at global route (+0.002 ns), routed clean,
and its ECO round 1 met setup and hold on its own extraction (+0.285 ns,
+0.031 ns). Its whole sign-off was stopped for time after nine classes had
passed (design, size, placement, structure, antenna, equiv, grid, crossings
and rtl), so it has no verdict (runs/signoff_run.rst, "Run sign20"). Run
alone on its database, slack
passes (78 of 78) and clocks is open on one item only: clk port skew in
capture mode, 0.922 ns against 0.5 ns at u_tdm_rx shift[0], whose branch
now arrives early. Clock-pin slew is met. The latest verdict is run
sign16r1's (ce185e5, the first mend only): `SIGNOFF FAIL` with slack at
-0.609 ns and clocks open. The open items are listed under "Targets and
measured results" and in `signoff/pending`. No release has been made.

The flow and RTL of run sign20 also give a layout that breaks the kit's
antenna rule where sign-off does not look: the final GDS of a clean build of
a51656a, read whole with a stricter copy of the kit's antenna deck, has 228
on Metal4 against 200 on the net into u_core/u_hist2/u_macro A_ADDR[7],
whose memory's own wire and gate OpenROAD's antenna check does not see. The
flow now puts a diode on the free sites nearest each memory and pad input
and each gate that a memory or pad output drives, and `make
check-antenna-gds` measures the whole GDS (see "Layout"). No final GDS with
the diodes exists yet. The router's result of run sign25 (db1477d), the
first layout with them, streamed to GDS and read whole by that check, still
breaks the rule: 239.6 on Metal3 at a gate under u_hist1's address pins,
213.0 at a second one, and 200.6 at a standard cell's input, while its
setup stood at -2.269 ns on extraction after a global-route stage that did
not converge (-1.143 ns after round 1, -8.390 ns after round 4). The
diodes of those address nets stood 170 to 200 um from their pins, past a
full channel; since 6ff1c25 the blocks' input diodes are placed at the
floorplan, in front of their pins, which no layout carries yet. Runs sign26
and sign27 took back cells that the rounds' legalization moved over 60 um,
and converged no better (runs/signoff_run.rst, "Runs sign25 to sign27"). Run sign20 (c138b27)
therefore stays the latest finished layout.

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

The picture is the routed chip of run sign20 (`make snapshot STAGE=6_final`),
with the ten memories and the pad ring.

The specification is `doc/spec.rst`, the pins and registers are in
`doc/interface.rst`, the board-level notes in `doc/integration.rst`, and the
review findings with their covering tests are in `doc/design_review.rst`.

## Targets and measured results

The chip is not signed off. The table gives each target of the
specification against the latest measured figure, with the commit and run
behind it. Run sign20 (c138b27) is the layout of the current RTL, and its
figures stand where its sign-off had reported. Run sign16r1 (ce185e5) is
the latest with a verdict, and run sign14 (66fd603, the RTL before both
mends, `SIGNOFF OPEN` with 28 classes passed) the latest on which the
project's own scripts and the delivery reports all ran. Figures marked
"guides" rest on global-route parasitics, all others on extraction of the
routed chip.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Main clock | 122.88 MHz (8.138 ns) | slow setup +0.285 ns in func, capture and bist (sign-off's slack check alone, 78 of 78); run sign16r1 of the first mend only: -0.609 ns at u_ring resp_data_q[14] | c138b27, run sign20 | met |
| Placed timing bar, within 5% of the period | WNS no worse than -0.41 ns | +0.002 ns on the guides after the global-route stage's last incremental reroute (round 1 read -0.199 ns); the router's result -0.148 ns and ECO round 1 +0.285 ns on their extraction | c138b27, run sign20 | met |
| Hold, every mode | met at the fast corner | met in every mode and corner, worst +0.031 ns fast (sign-off's slack check alone) | c138b27, run sign20 | met |
| Capture mode at speed | met | capture setup +0.285 ns slow (sign-off's slack check alone), +2.053 ns typical (the views' read-back) | c138b27, run sign20 | met |
| Clock insertion from the pad | 3.5 ns or less | 3.198 ns slow, 1.389 ns fast (own script on the extraction of sign-off's slack and clocks run); run sign16r1 read 3.209 ns, run sign14 3.594 ns | c138b27, run sign20 | met |
| Clock skew, main domain | 0.6 ns or less | 0.979 ns slow over 8,469 clk pins, 0.415 ns fast (own script, the same extraction); run sign16r1 read 1.008 ns, run sign14 1.353 ns | c138b27, run sign20 | open |
| Clock-pin slew | 150 ps at the typical corner | 0 of 8,671 pins over, worst 144.1 ps at u_ring cmd_q[11] (sign-off's clocks check alone); run sign16r1: 3 pins, 159.9 ps; run sign14: 15 pins, 433.9 ps | c138b27, run sign20 | met |
| Clock port skew | sign-off's clocks check: 0.5 ns (1.2 ns in shift) | capture mode 0.922 ns slow (20 of 98 port registers over) and 0.608 ns typical, earliest u_tdm_rx shift[0] at 1.543 ns against the clk mean of 2.466 ns; func, bist, shift and fast capture met | c138b27, run sign20 | open |
| Design rules on nets | Liberty limits | none over (sign-off's electrical check, 37 of 37) | 66fd603, run sign14 | met |
| Starting utilization | 52% | 51.91% at a core of 1,686.72 x 1,689.66 um, die 2,454 um | c4b1289 (RTL freeze), run freeze | met |
| Cells | 126,000 or fewer (planned size corrected after the first synthesis; the requirements' estimate was about 31,000 placed) | 66,990 after synthesis; sign-off's size check passes (2 of 2); NS_ORDER 5; run sign14: 62,328 in the size check, buffers and ties aside, 82,301 placed | c138b27, run sign20 | met |
| DAC code rate | one code every 5 cycles | 5 cycles (bench_code_cycles) | 66fd603, run sign14 | met |
| Adaptation delay | 640 cycles or less | 264 cycles (bench_adapt_cycles) | 66fd603, run sign14 | met |
| Bench coverage | 90% of lines and of branches | 98.99% of lines, 98.03% of branches; bench 17 of 17 (`signoff run --only bench,coverage`) | c138b27 RTL (at 1da21ff) | met |
| Bench mutants | 85% of 30 over all modules, 70% of 20 in control logic | 28 of 30 (93.3%) over all modules, 19 of 20 (95%) in control logic (`signoff run --only mutants`) | 2eb9b39, RTL only | met |
| Static IR drop | 1.6% at the workload's power (2% at 1.25 x) | VSS 4.51 mV (0.418%), VDD 4.02 mV (0.372%) at 94.52 mW, sign-off's ir check 2 of 2 | 66fd603, run sign14 | met |
| Supply electromigration | under 60% of the LEF limit at 1.25 x power | own solve of sign-off's supply network (signoff/solve_em.py, Kirchhoff error 7e-15 A): VDD 19.9% (Metal1 0.44 um rail), VSS 19.8%; signoff/check_em.py on sign-off's per-resistor currents, which do not meet Kirchhoff's law: VDD 71.8%, FAIL, the same as on runs sign11 and sign13 (pending row `supply_em`, reason "tool:") | 66fd603, run sign14 | open (tool) |
| Clock trunks | twice minimum width or more | 0 of 83 trunk segments on 3 nets below twice minimum width, narrowest 2.00x (own script) | c138b27, run sign20 | met |
| Idle power | 15% of full load or less | 14.2% (6.138 mW idle, 43.096 mW at full load, standard cells; own script) | 66fd603, run sign14 | met |
| Four-state reset, scan shift, BIST on the netlist | pass | four-state reset from all eight divider states, scan shift of four chains and memory BIST (March C- on all ten memories, a stuck bit in each named and found) pass on the final netlist, and a broken chain and a stuck memory bit each fail (own scripts); sign-off's gatesim 24 of 24 | 66fd603, run sign14 | met |
| Signal layers | Metal1 to Metal5 | sign-off's routing check 5 of 5; no signal or clock shape above Metal5, 0 of 1,213,555 on run sign20 (own script) | 66fd603, run sign14; c138b27, run sign20 | met |
| TopMetal2 spacing | 5 um beside wide lines over 50 um | no place closer (own script) | c138b27, run sign20 | met |
| LVS | clean | 28 of 28 items passed | 66fd603, run sign14 | met |
| DRC | clean | sign-off's drc check passes (3 of 3) with the kit's filler and the gap fill | 66fd603, run sign14 | met |
| Antenna ratio on the whole GDS | the kit's rule, 200 on metal (technology LEF), the memories' and pads' own metal and gates counted and a diode only from the layer that joins it | run sign25's router result with the flow's diodes, streamed to GDS outside the flow (no final GDS with diodes yet): 239.6 on Metal3 at a gate under u_hist1's address pins, 213.0 at a second one and 200.6 at u_tone fanout3669's input (3 gates, 6 shapes, own check `make check-antenna-gds`'s script); the final GDS of a clean build of a51656a (no diodes) read 228 on Metal4 at u_hist2 A_ADDR[7]; sign-off's antenna class reads the memories through their abstracts (pending row `antenna_gds`, reason "tool:") | db1477d, run sign25 | open |
| Sign-off | SIGNOFF PASS | no verdict for run sign20: its whole sign-off was stopped for time after 9 classes passed; slack passes and clocks is open (capture port skew) when run alone; drc, lvs, gatesim, power and ir have not run on it; run sign16r1: `SIGNOFF FAIL` (slack, clocks open, 26 classes passed); run sign14: `SIGNOFF OPEN` | c138b27, run sign20 | open |

Open items with their figures stand in `signoff/pending`. On run sign14
the memory BIST, four-state reset and scan scripts and the activity run of
the idle-power script ran beside sign-off, and the floorplan, clock-tree,
trunk, top-layer, TopMetal2, EM solve, bad-input netlist runs, views
comparison (largest difference 0.0 ps over 12 modes and corners), EM and
idle-power scripts and the delivery reports after it, on its final database
and netlist. The supply EM figure that the project stands on is its own
solve of sign-off's supply network (`signoff/solve_em.py`): the per-resistor
currents that sign-off's static analysis writes do not meet Kirchhoff's law
and carry rail current through the cells' 0.26 um pin stubs
(runs/sign6_supply_em.rst, section 2). `signoff/check_em.py`, which judges
those currents, stays in the scripts and fails; its pending row gives the
reason as a fault of the tool's output. The delivery reports
runs/sign14_ir_drop.rst (with its drop map), runs/sign14_supply_em.rst and
runs/sign14_idle_power.rst were written by `make reports RUN=sign14` (commit
66fd603) on run sign14's database and sign-off folder; runs sign11's and
sign13's (runs/sign11_*.rst, runs/sign13_*.rst) stay for comparison.

The mutants check (`signoff run signoff/ldg_chip.toml --only mutants`,
alone, at 2eb9b39) passed with 28 of 30 mutants caught over all modules
(93.3%) and 19 of 20 in control logic (95%); two mutants were set aside by
the check's own rule and redrawn. The bist test's length check catches the
mutant that holds the root gate's test enable high (ldg_icg.sv:13), which
survived earlier runs. The three survivors change no output under any
input that the specification allows, so no bench test can catch them:

- ldg_tone.sv:558, the tone results kept through the clear. A run always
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
- ldg_corr.sv:216, job_start inverted, so job_negative is loaded in every
  cycle but the one that starts the job. It is correct from the job's
  second cycle until the next slot, and the job reads it only for the Hann
  weight product, after its fetch and before its sums. The next slot arrives at least 24 bit clocks (120 cycles)
  after the last, even when an early `tdm_fs` restarts the frame, and a job
  ends before then.

The check proved two control mutants equivalent, among them ldg_tdm_rx.sv:82
(hold_valid without reset), which survived in earlier draws.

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
each of the project's own sign-off scripts on its bad input
(`make check-scripts-fail`), and the unit benches of every block
(`make units`: `tests/units/run_units.sh`, `tests/units/run_adapt_units.sh`
and `tests/units/run_ctrl_units.sh`, about 3 minutes). `.ci/run` installs
what it needs and calls it. The correlator's lookup bench
(`ldg_corr_lookup`) checks 252,540 table lookups, every entry with corner,
random and rounding-edge fractions, against the interpolation formula of
the Adaptation document; on the RTL before c138b27 it finds 10 of them one
LSB off, the first at i = 174, F = 48,543.

## Layout

`make place` synthesizes the RTL and places it, `make cts` builds the clock
tree, and `make route` and `make final` continue to the GDS. Every stage
estimates wires with the RC that `flow/wire_rc.tcl` fits to the routed
chip's extraction (runs/rc_correlation.rst). Hold is repaired after the tree
with 0.15 ns of margin, after design rules have been repaired once more.
Design rules, setup and hold are then repaired on the global-route
parasitics in up to five rounds (`flow/grt_repair.tcl`), each legalizing
only the new and resized cells and rerouting only the changed nets, with
test-mode setup (the ring and TDM inputs timed against clk) repaired in each
round, and one more round after the antenna repair while setup is missed.
That round is kept only where its worst setup slack reads better than the
state before it; otherwise the stage's database from before the round
becomes its result (the route target's `grt-pick` step), since run sign15's
round 6 took -0.080 ns to -2.156 ns on one endpoint.
Ahead of each round's design-rule repair, the net of each drive-1 logic gate
that spans more than 250 um gets a sg13g2_buf_4 beside the gate
(`LDG_GRT_LONG_NET`, runs/global_route.rst and run sign13). Registers keep
their size through these rounds (`LDG_GRT_KEEP_REGISTERS=1`): resized
registers are free in the round's legalization, and in run sign13's stage
the unbounded legalization moved 17 of them up to 443 um from their leaf
clock gates, which gave all 15 of its clock-pin slew misses
(runs/signoff_run.rst, "Run sign14").
Where a round's bounded legalization fails, the unbounded one can move a
cell far from its nets. With `LDG_GRT_MAX_MOVE=60` (off by default, since
run sign27's round 2 stopped with a segmentation fault after it) a cell
moved over 60 um is then taken back: a new buffer, or a new delay cell with under 1 ns of
setup slack through it (`LDG_GRT_FAR_SLACK`), is removed, and a resized or unchanged cell gets its size
and place back before the changed cells are legalized again.
Timing-driven placement stays off, because it aborts in OpenSTA (run t1).

OpenROAD's antenna check and repair read a memory or a pad only through its
abstract, without the block's own wire and the gates behind its pins, and
the kit's antenna deck takes a net as protected when a diode joins it on any
layer. The flow therefore puts an sg13g2_antennanp beside each signal input
of a memory or pad and beside each gate that a memory or pad output drives
(`flow/macro_diodes.tcl`), on the free sites nearest to the pin, as a fixed
(FIRM) cell that no later legalization moves: the blocks' own inputs at the
floorplan, before any cell is placed (`flow/floorplan_diodes.tcl`), so that
the channels in front of the memories' pins take them; the gates that a
block drives after detailed placement (`flow/place_diodes.tcl`); and again
at the start of the global-route stage, after each of its rounds'
legalization and in each ECO pass for a pin that a repair moved to a new
net: its own diode, now spare,
or a spare one within 20 um is removed and a new diode on the pin's net
takes its spot, and free sites are looked for only where none is near; both
stages stop if a pin is left without one. Each diode names the pin it serves
(the property `ldg_diode_for`). `make check-antenna-gds` (in `make
signoff-scripts`) reads the whole final GDS, the memories' and pads' own
metal and gates included, with a copy of the kit's deck that it writes at
run time, in which a diode counts only from the layer that joins it and
every net is held to the ratio without a diode (200 on metal); `make
check-scripts-fail` shows it failing on an inverter input tied to 200 um of
Metal2 (ratio 496.7, `tests/cases/antenna_long_wire.py`). Diodes that were
legalized with the other cells drifted up to 270 um from their pins by the
tree stage and up to 381 um in the global-route rounds, on the memories'
input nets, and diodes placed after detailed placement found the channel in
front of u_hist1's address pins full and stood 170 to 200 um away (runs/signoff_run.rst, "Runs sign21 to sign24" and "Runs sign25
to sign27").

After detailed routing, `flow/eco.tcl` repairs the routed database on its
extraction in rounds (`ECO=0` leaves them out). Two optional steps are off
by default since run sign13, where they took the first round from -0.046 ns
to -1.417 and -6.647 ns: a sg13g2_buf_8 after each leaf gate with a register
more than 100 um away (`ECO_LEAF=1`), and a sg13g2_buf_4 beside the driver of
each output over `ECO_LONG_SLEW` ns of slew on a path under the setup margin.
Setup in every mode at both
corners is repaired by sizing and pin swaps to a margin of 0.15 ns
(`ECO_SETUP_MARGIN`; 0.03 ns until run sign14, whose third round at 0.15 ns
passed sign-off's slack check), then hold with a margin of 0.03 ns,
legalizing new and resized cells (cells within 10 um of them may move, cells
on clock nets never; registers keep their size, `ECO_KEEP_REGISTERS=1`, since
trial t31's round 1 moved a resized register 105.5 um) and routing only the
changed nets. Its clock-tree edits
(`flow/eco_clock.tcl`, `ECO_CLOCK=1`) and its design-rule repair
(`ECO_DRV=1`) are off. After its own routing a round clears the three
clock-trunk nets and routes them again, since the router had left them open
in trial 5; in trial 6 on run sign7g they stayed joined (sign-off's routing
check 5 of 5), hold closed and setup read -0.243 ns, because the reroute of
the changed nets gave another path of the same register a detour. Rounds
therefore go on, each from the last one's result, until the round's own
extraction meets setup and hold, three at most by default (`ECO_ROUNDS`; run
sign13's third round at a margin of 0.03 ns, trial t26, read worse than its
second, and one at 0.15 ns met; runs/routed_eco.rst and runs/signoff_run.rst,
"Run sign13" and "Run sign14"); a
round that leaves the worst slack below the last round's is undone and ends
them (run sign12, runs/signoff_run.rst). `ECO_FIRST` resumes the rounds on a
routed database that earlier rounds already repaired. It extracts in a session of its
own, because extraction rewrites the wires as ordered paths that the detailed
router then reads back on the wrong layers (30,301 markers on run sign3b's
routed database, against 4 without extraction). The router tapers the trunk
to minimum width at each pin, so `flow/trunk_width.tcl` then widens those
stubs to the trunk rule where the layer's spacing and the router's own check
allow (runs/clock_trunk_width.rst). `make final` adds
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
The global-route stage did not repeat even at the same count: runs sign15
and sign16 (same RTL, scripts and 12 threads) and run sign17 (run sign16's
tree database) read different round figures (runs/signoff_run.rst).

Two patches of earlier trials stay under `runs/`, outside the build and CI:
`runs/clock_far_local.diff` (tree stage, far sinks driven by a local copy of
their leaf gate) applies at 25b2b93, and `runs/grt_free_neighbours.diff`
(global-route stage, neighbours of new cells freed in legalization, trial
t31) at d56cfbe; neither is part of the current flow.
