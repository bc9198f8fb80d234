Idle power, run sign14
======================

Run sign14 (commit 66fd603) was simulated on its final netlist in two bench runs, and each run's activity was read into the routed chip at the power corner with its extracted parasitics. Standard-cell power is the sum of the sequential, combinational and clock groups, so macros and pads are left out. The specification allows the idle state 15% of full load.

1. Results
----------

The table below gives the standard-cell power of each state, as signoff/check_idle_power.py judges it.

=========  ==============  ===================  ======================  ======
State      Bench run       Standard cells (mW)  Share of full load (%)  Result
=========  ==============  ===================  ======================  ======
idle       +test=idle                    6.138                    14.2  met
full load  +test=workload               43.096                   100.0
=========  ==============  ===================  ======================  ======

The full-load figure averages the whole workload run, its power-up, table loads and filter fill included. Over the workload's power window alone (2582.7 to 4166.7 us) sign-off's power check gives the standard cells 77.836 mW, against which the idle state would take 7.9%.

2. Activity
-----------

Each state is the whole bench run, from power-up to its end. In the idle run the generator is triggered once and stopped at once, then stays stopped with the outputs muted while the ADC's TDM stream runs and the host writes and reads registers over the ring. The workload run loads the tables and plays all channels at full scale, first without and then with adaptation. The runs reported the lines below.

The idle run:

- ``idle: clk 8.138 ns at 3.330, tdm_bclk 40.690000 ns at 28.331, ring_clk 50.0 ns at 40.889``
- ``24.541 us  trig held high without tables``
- ``38.941 us  continuous register reads``
- ``idle: 0 errors at 1027.7 us``
- activity /var/cache/ldg/t29/build/checks/power/idle.saif scope bench_activity/bench/dut
- parasitics /var/cache/ldg/t29/build/signoff/ldg_chip/parasitics/slow_1p08V_125C.spef
- annotated 268174 cell pins, 20681 activity entries matched no pin

The workload run:

- ``workload: clk 8.138 ns at 3.330, tdm_bclk 40.690000 ns at 28.331, ring_clk 50.0 ns at 40.889``
- ``2050.041 us  full scale on four channels, adaptation off``
- ``2573.109 us  12800 run codes matched the model``
- ``2573.109 us  adaptation running``
- ``4166.691 us  figures``
- ``workload channel 0: H2 at the converter 283753 first, 102113 last``
- ``workload channel 1: H2 at the converter 296172 first, 72114 last``
- ``workload channel 2: H2 at the converter 325184 first, 83893 last``
- ``workload channel 3: H2 at the converter 340832 first, 110932 last``
- ``workload: 0 errors at 4171.5 us``
- activity /var/cache/ldg/t29/build/checks/power/workload.saif scope bench_activity/bench/dut
- parasitics /var/cache/ldg/t29/build/signoff/ldg_chip/parasitics/slow_1p08V_125C.spef
- annotated 268174 cell pins, 20681 activity entries matched no pin

3. Split by unit
----------------

The table below gives the standard-cell power of each unit (the first instance below ``u_core``), of the cells that the layout flow added at the top level, and of fill and decap cells.

==================  =====  =========  ==============  ==============
Unit                Cells  Idle (mW)  Full load (mW)  Idle share (%)
==================  =====  =========  ==============  ==============
clock tree           1782      2.676          15.702            17.0
u_shaper             7673      0.017           6.053             0.3
top-level buffers    3943      2.346           3.689            63.6
u_corr              15305      0.029           2.908             1.0
u_tone               8259      0.011           2.742             0.4
g_channel[1].u_cic   2215      0.008           1.646             0.5
g_channel[0].u_cic   2223      0.008           1.602             0.5
g_channel[2].u_cic   2219      0.008           1.569             0.5
g_channel[3].u_cic   2257      0.008           1.565             0.5
ldg_core             4065      0.023           0.553             4.1
g_lane[1].u_lane     4915      0.006           0.552             1.1
u_ring               2824      0.508           0.546            93.1
g_lane[0].u_lane     4894      0.006           0.540             1.2
g_lane[3].u_lane     4882      0.006           0.521             1.2
g_lane[2].u_lane     4894      0.006           0.517             1.2
u_mbist               985      0.002           0.380             0.6
u_lms                4286      0.006           0.292             2.2
u_run_ctrl            429      0.196           0.206            95.2
u_hb_seq              505      0.001           0.180             0.6
u_tone_state          543      0.001           0.163             0.9
u_corr_sine           498      0.001           0.130             0.9
u_tone_param          547      0.001           0.124             1.1
u_tone_sine           491      0.001           0.123             0.9
u_tdm_rx              254      0.102           0.101           100.9
u_coef                183      0.000           0.100             0.4
u_hist3               185      0.001           0.089             0.6
u_corr_acc            233      0.001           0.086             0.7
u_hist2               198      0.001           0.086             0.7
u_hist1               241      0.002           0.084             2.0
u_hist0               232      0.001           0.083             0.8
u_clkrst               53      0.076           0.077            98.1
u_dac_s                44      0.037           0.043            87.0
u_dac_e                44      0.037           0.041            89.6
fill and decap      60137      0.004           0.004           100.0
==================  =====  =========  ==============  ==============

4. Split by clock
-----------------

The table below groups the cells by the clocks at their clock pins in the functional mode. ``clk, gated`` holds every cell in the fan-out of the root gate ``u_cg_run``, and ``clk, always on`` the rest of the main clock's cells, the tree from the pad to the root gate included. The root gate is a row of its own, and cells without a clock pin are data logic. A cell with two clocks is a test clock mux, which sees both at its inputs.

==============  ======  =========  ==============  =================
Clock            Cells  Idle (mW)  Full load (mW)  Share of idle (%)
==============  ======  =========  ==============  =================
clk, gated       12798      0.171          31.761                2.8
data logic      127925      0.104           5.459                1.7
clk, always on    1204      5.373           5.394               87.5
ring_clk           372      0.354           0.343                5.8
tdm_bclk           136      0.133           0.134                2.2
root gate            1      0.001           0.004                0.0
clk tdm_bclk         1      0.001           0.001                0.0
clk ring_clk         1      0.001           0.001                0.0
==============  ======  =========  ==============  =================

5. Not covered
--------------

The bench runs have no cell delays, so glitch power is left out. Only the functional mode at the slow corner was analysed. Cell pins without an entry in the activity file take the activity that the timer propagates to them.

This report was written by signoff/report_idle_power.py from /var/cache/ldg/t29/main/build/checks/power and /var/cache/ldg/t29/main/build/signoff/ldg_chip.
