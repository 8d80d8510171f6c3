.. ==========================================================================
.. s0_released_base_1ghz.rst  Released base timed at 1.000 ns
.. ==========================================================================

=================================================
S0: released base at 1.000 ns by path class
=================================================

1 Run
=====

The routed base of run F17, rebuilt from an empty build folder at commit
543912d (closure at +11.09 ps, as F17), was timed at SS in one OpenROAD
session with its own extraction, once with the released func constraints
and once with the 1.0 GHz grade's (``make class-slack``, script
``flow/class_slack.tcl``, at commit caa6e8c plus the class-slack target).
The script takes the worst setup slack of every register endpoint, grouped
by lane and by the stage in the register's name, and of the paths from
and to each lane's stream ports and macros and between the clocks. The
first try read the constraints ahead of the parasitics, so the port
budgets picked their reference register from unannotated arrivals and the
stream classes read 22 ps low. The parasitics are now read first, as in
the views, and the 1.122 ns run then gives sign-off's worst path (+11.1 ps,
lane 2's input skid).

2 Result
========

The worst slack of each class over the four lanes is listed below.

=======================================  ============  ============
Class                                    1.122 ns      1.000 ns
=======================================  ============  ============
Input skid, advance to pop enable        +11.1 ps      -110.9 ps
Stream inputs                            +16.1 ps      -50.9 ps
Cost stages                              +55.5 ps      -66.5 ps
Confidence                               +97.2 ps      -24.8 ps
Exchange FIFOs                           +115.4 ps     -6.6 ps
Output skid                              +90.2 ps      +7.6 ps
Recursion                                +143.0 ps     +21.0 ps
Line-buffer writes                       +154.6 ps     +32.6 ps
=======================================  ============  ============

The internal classes lose exactly 122 ps, the stream inputs 67 ps (122 ps
less the 55 ps smaller input delay) and the outputs 72 ps. The four worst
paths at 1.000 ns read as follows in the report.

::

    u_lane2/input_position[4] -> u_lane2/u_input_skid/out_data[26]/D
      25  63.0  u_lane2/_12504_/Y (INVx6)        advance logic
      31 103.3  u_lane2/u_input_skid/place7879/Y (BUFx5)
      24 160.0  u_lane2/u_input_skid/place7878/Y (BUFx3)
                -110.9   slack (VIOLATED)

    s_axis1_tuser -> u_lane1/u_input_skid/spare_data[55]/D
          285.0  clock network delay (launch, mean arrival)
          450.0  input external delay
      20  84.1  u_lane1/u_input_skid/place8365/Y (BUFx5)
          226.3  clock network delay (capture)
                 -50.9   slack (VIOLATED)

    u_config_crossing/config_core[1] -> u_lane0/weight_pair[25]/D
       6 137.0  u_lane0/_18736_/Y (INVx3)
       3 106.3  u_lane0/place9506/Y (BUFx3)
       8 116.3  u_lane0/place9505/Y (BUFx2)
                 -66.1   slack (VIOLATED)

    u_lane0/result_distance[10] -> u_lane0/level_slope[6]/D
      25 101.7  u_lane0/place10491/Y (BUFx3)
      29 109.9  u_lane0/place9666/Y (BUFx5)
                 -24.8   slack (VIOLATED)

3 Diagnosis
===========

The failing paths run through repair buffers too small for their loads,
which the released flow left since 1.122 ns did not need more. The stream
input paths also capture 23 to 59 ps before the mean clock arrival that
their budget counts from. Lanes 0 and 3, whose inputs do not cross the
die, miss at their stream inputs too (-38.2 and -19.1 ps), so the wire
across the die is not the first cause there. The plan of the grade
(specification, section 14.4) follows from this table: synthesis and
repair at 1.000 ns first, the port registers' leaves at the mean second,
and skid regions at the pins only if those leave the stream classes short.

4 Not run
=========

Hold, the shift mode and the FF corner were not read at 1.000 ns, since
the period changes neither. No layout of the grade exists yet.
