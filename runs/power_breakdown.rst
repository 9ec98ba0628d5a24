Power breakdown of the 900 MHz grade
====================================

The 900 MHz grade (1.111 ns) places twelve ``ciu_tile`` macros under the control top ``ciu_top``.
Sign-off's power check computes the power of every cell at TT in mode ``func`` with the activity of
the bench's workload run (``test=workload``, 12,383.818 ns with ``clk`` at 1.112 ns). It gives
6.250 mW for release 1.3's tile, run ``build/signoff/ciu_tile_900``, and 93.243 mW for revision B's
top, run ``build/signoff/ciu_top_900b``. The top counts each tile macro with the 6.25 mW of the
tile's own run (``macro_power_mw`` 74.999 mW), so its instance table gives the macros 0 W. This
record splits both figures by group of cells and by register group. No layout was made and sign-off
was not run again.

For each run, ``power/instances.tsv`` (power of every instance), ``activity/activity.tcl``
(transitions per second and duty of every pin), ``layout/final.v`` (the netlist that the power
check read) and ``report.json`` were read, together with the kit's Liberty for pin directions.

Groups
------

Clock buffers are the buffers and inverters that a walk from a clock port reaches through buffers
and clock gates: the ``clkbuf_*`` cells of the clock trees and, at the top, the ``clock_*`` buffers
of the trunk and H-tree. A buffer whose input is reached through buffers only is on the root clock.
In the tile, ``u_root_gate`` gates ``clk`` with the tile enable into the clock of the units, and
the workload holds its ``ENA`` at 1. Clock buffers and registers that have only this gate above
them are therefore listed as "below a gate held open", apart from those below a unit's own gate.

Registers are the ``DFF*``, ``SDF*``, ``DHL*`` and ``DLL*`` cells, scan lockup latches included.
Spare flip-flops are counted with the spare cells. Flattened logic cells (``_12345_``) are given
the unit of most of the registers and clock gates that their outputs reach through combinational
cells, the unit being the first name of the instance path with its indices removed. Repair cells
are listed by their name prefix.

The split of the registers' power into the clock pin part and the rest is the project's own
estimate, not a sign-off figure. ``scripts/power_groups.tcl`` reads the build's final database
with sign-off's TT parasitics, port loads and activity file, and reports the registers' power as
annotated and again with density 0 on every register pin but ``CLK``, each pin keeping its duty.
As annotated, its figures agree with sign-off's to within 0.01 % in total and 0.06 % for any one
register.

Tile
----

Power of ciu_tile_900 by group at TT with the workload. Every row but the leakage row gives internal and switching power, and the leakage of all cells is its own row.

=============================================  =====  =====  =====
Group                                          Cells     mW      %
=============================================  =====  =====  =====
clock gates (ICG*)                                97  0.186    3.0
clock buffers clkbuf_* on clk                     78  0.656   10.5
clock buffers clkbuf_* below a gate held open     13  0.196    3.1
clock buffers clkbuf_* below a gate              353  0.243    3.9
registers, clock pin (own estimate)             9528  1.142   18.3
registers, data and output                      9528  1.008   16.1
logic, u_poly_build                             4032  0.921   14.7
logic, u_split                                  2994  0.776   12.4
logic, u_align                                  8365  0.180    2.9
logic, u_rec_buffer                             1273  0.018    0.3
logic, u_poly_queue                             1119  0.012    0.2
logic, u_root_out                               1711  0.009    0.2
logic, u_result                                  701  0.009    0.1
logic reaching no register                        70  0.003    0.0
hold buffers (hold*)                            3260  0.249    4.0
repair cells (load_slew*)                          1  0.000    0.0
repair cells (port_buffer*)                      437  0.134    2.2
repair cells (rebuffer*)                        1110  0.344    5.5
repair cells (remap*)                            986  0.103    1.7
spare cells                                      320  0.000    0.0
fill, decap and tap cells                      38714  0.000    0.0
leakage of all cells                                  0.059    0.9
total                                          75162  6.250  100.0
=============================================  =====  =====  =====

Check: the rows add up to 6.250 mW, and report.json gives power_mw 6.250 mW (+0.000 %). Logic cells: 2 named by their unit, 20193 of 20263 flattened cells assigned to the unit of most of the registers they feed, 70 reach no register.

The registers' clock pins cost 1.142 mW of their 2.150 mW (internal and switching). This split is the project's own estimate from a timing session that gives the registers 2.149 mW as annotated, not a sign-off figure.

Top
---

The top's own cells and the tiles:

==========================  =======  =====
Part                             mW      %
==========================  =======  =====
top's own cells              18.244   19.6
twelve tiles as macros       74.999   80.4
total                        93.243  100.0
==========================  =======  =====

Power of ciu_top_900b by group at TT with the workload. Every row but the leakage row gives internal and switching power, and the leakage of all cells is its own row, while the macros count with their whole power.

====================================  ======  ======  =====
Group                                  Cells      mW      %
====================================  ======  ======  =====
clock gates (ICG*)                       546   0.672    0.7
clock buffers clkbuf_* on clk            226   3.277    3.5
clock buffers clkbuf_* on hclk             5   0.020    0.0
clock buffers clock_* on clk              63   0.456    0.5
clock buffers clkbuf_* below a gate      834   0.909    1.0
registers, clock pin (own estimate)     6766   2.058    2.2
registers, data and output              6766   1.074    1.2
logic, u_west_beat                      1258   0.293    0.3
logic, u_mid_beat                        420   0.100    0.1
logic, u_return                         4197   0.080    0.1
logic, u_dispatch                       1472   0.043    0.0
logic, g_column                          420   0.028    0.0
logic, g_status                          182   0.018    0.0
logic, u_split_count                     182   0.017    0.0
logic, u_east_group                      130   0.014    0.0
logic, u_rec_in                          183   0.010    0.0
logic, u_return_data                      67   0.009    0.0
logic, u_west_group                      128   0.008    0.0
logic, u_regs                            374   0.003    0.0
logic, u_west_pull                        23   0.001    0.0
logic, u_mid_pull                         12   0.001    0.0
logic, u_west_valid                       12   0.000    0.0
logic, u_group_valid                       4   0.000    0.0
logic, g_tile                             12   0.000    0.0
logic, u_return_valid                      1   0.000    0.0
logic, u_west_enable                      12   0.000    0.0
logic reaching no register               588   0.072    0.1
hold buffers (hold*)                    6225   0.269    0.3
repair cells (load_slew*)              14920   6.351    6.8
repair cells (max_length*)               233   0.160    0.2
repair cells (port_buffer*)              892   0.158    0.2
repair cells (rebuffer*)                4766   1.954    2.1
repair cells (remap*)                     68   0.003    0.0
repair cells (wire*)                      62   0.001    0.0
spare cells                              580   0.000    0.0
fill, decap and tap cells             146160   0.000    0.0
macros (ciu_tile), by their own runs      12  74.999   80.4
leakage of all cells                           0.187    0.2
total                                 192035  93.243  100.0
====================================  ======  ======  =====

Check: the rows add up to 93.243 mW, and report.json gives power_mw 93.243 mW (-0.000 %). Logic cells: 0 named by their unit, 9089 of 9677 flattened cells assigned to the unit of most of the registers they feed, 588 reach no register.

The registers' clock pins cost 2.058 mW of their 3.132 mW (internal and switching). This split is the project's own estimate from a timing session that gives the registers 3.132 mW as annotated, not a sign-off figure.

Register groups
---------------

A register group is the instance name before ``$`` with its bit and generate indices removed.
Open is the density of the ``CLK`` pin against that of the clock port, so a register whose clock
is never stopped reads 1.000. Loads uses the density of ``QN`` (``Q`` for the latches) against
half that of the port. Most, the share of the busiest bit, is a lower bound of the share of cycles
in which any bit of the group changes.

Register groups of ciu_tile_900 by power, 40 of 131. Open is the share of workload cycles of its clock in which the clock pin toggles (transitions per second at the port: clk 1.799e+09), Loads the mean share of cycles in which a bit takes a new value, Most that of the busiest bit, and uW the whole power with leakage, Clock pin uW the own estimate of its clock pin part.

=======================================  ====  ===================  =====  =====  =====  =====  ============
Register group                           Bits                Clock   Open  Loads   Most     uW  Clock pin uW
=======================================  ====  ===================  =====  =====  =====  =====  ============
u_split.g_context.u_stack.g_entry.value  1800           clk, gated  0.027  0.011  0.041  362.0          50.5
u_split.sum_coef                          140           clk, gated  0.607  0.255  0.308  179.5          89.3
u_split.op_triple                         110           clk, gated  0.607  0.290  0.310  151.6          69.3
u_rec_buffer.beat_data_q                  416           clk, gated  0.062  0.029  0.037  113.7          26.9
u_result.g_context.count                   96  clk, gate held open  1.000  0.000  0.001  101.0         100.7
u_poly_build.g_unit.u_mac.product2         44           clk, gated  0.811  0.409  0.448   86.4          36.8
u_poly_build.g_unit.u_mac.acc              54           clk, gated  0.811  0.282  0.403   74.6          45.4
u_poly_build.g_unit.u_mac.sum1             44           clk, gated  0.811  0.345  0.434   67.0          37.2
u_poly_build.g_unit.u_mac.carry1           44           clk, gated  0.811  0.332  0.438   65.8          37.3
u_poly_build.g_unit.u_mac.y0               40           clk, gated  0.811  0.343  0.388   63.3          33.5
u_poly_build.g_unit.u_mac.x0               40           clk, gated  0.811  0.351  0.400   62.7          33.6
u_root_out.write_select                    36  clk, gate held open  1.000  0.002  0.002   40.5          40.3
u_root_out.announce_select                 36  clk, gate held open  1.000  0.002  0.002   40.5          40.3
u_root_out.pull_select                     36  clk, gate held open  1.000  0.002  0.002   40.5          40.3
u_root_out.order                           36  clk, gate held open  1.000  0.000  0.001   37.5          37.3
u_rec_buffer.head_high                    416           clk, gated  0.032  0.012  0.029   30.1          13.9
u_rec_buffer.head_low                     416           clk, gated  0.032  0.015  0.017   29.2          13.7
u_result.g_context.g_record.value        2048           clk, gated  0.004  0.001  0.002   26.7           8.3
u_split.op_half_pair                       20           clk, gated  0.607  0.270  0.306   23.7          12.6
u_split.op_first                           20           clk, gated  0.607  0.206  0.305   21.4          12.9
u_align.g_lane.ordered_large               48           clk, gated  0.182  0.086  0.095   20.0           9.0
u_align.g_lane.summed                      56           clk, gated  0.182  0.075  0.096   20.0          10.6
u_align.g_lane.ordered_small               48           clk, gated  0.182  0.087  0.096   19.1           9.0
u_rec_buffer.tail_low                     416           clk, gated  0.017  0.007  0.009   18.7           7.3
u_align.g_pair.second                     198           clk, gated  0.032  0.013  0.017   18.6           6.5
u_align.g_pair.first                      198           clk, gated  0.032  0.013  0.017   18.5           6.5
u_align.aligned_points                    240           clk, gated  0.032  0.015  0.017   17.3           7.9
u_split.g_context.u_stack.level            14  clk, gate held open  1.000  0.086  0.191   17.3          15.1
u_poly_build.g_coefficient.value          189           clk, gated  0.032  0.012  0.017   13.4           6.2
u_poly_queue.g_entry.data                 519           clk, gated  0.007  0.002  0.004   11.8           3.8
u_poly_build.g_unit.u_mac.acc_tag          10           clk, gated  0.811  0.161  0.480   11.6           8.5
u_poly_build.live_value                   160           clk, gated  0.032  0.013  0.017   11.4           5.3
u_result.g_context.count_used              10  clk, gate held open  1.000  0.006  0.031   11.4          11.2
u_poly_build.g_unit.u_mac.tag0             10           clk, gated  0.811  0.161  0.480   11.3           8.5
u_poly_build.g_unit.u_mac.tag1             10           clk, gated  0.811  0.161  0.480   11.3           8.5
u_poly_build.g_unit.u_mac.tag2             10           clk, gated  0.811  0.161  0.480   11.2           8.5
u_result.g_context.free_count              10  clk, gate held open  1.000  0.027  0.065   11.1          10.4
u_poly_build.g_next.value                 160           clk, gated  0.032  0.013  0.017   10.6           5.3
u_split.next_coef                         140           clk, gated  0.032  0.014  0.017   10.1           4.6
u_poly_queue.out_coef                     140           clk, gated  0.032  0.014  0.017    9.3           4.6
=======================================  ====  ===================  =====  =====  =====  =====  ============

Register groups of ciu_top_900b by power, 40 of 102. Open is the share of workload cycles of its clock in which the clock pin toggles (transitions per second at the port: clk 1.799e+09, hclk 7.981e+08), Loads the mean share of cycles in which a bit takes a new value, Most that of the busiest bit, and uW the whole power with leakage, Clock pin uW the own estimate of its clock pin part.

=======================================  ====  ==========  =====  =====  =====  =====  ============
Register group                           Bits       Clock   Open  Loads   Most     uW  Clock pin uW
=======================================  ====  ==========  =====  =====  =====  =====  ============
u_rec_in.u_fifo.g_entry.word             1664  clk, gated  0.181  0.079  0.179  619.5         312.9
u_west_beat.q                             417  clk, gated  0.720  0.348  0.718  569.5         310.2
u_mid_beat.q                              417  clk, gated  0.360  0.173  0.358  323.3         155.8
u_dispatch.g_tile.outstanding              96         clk  1.000  0.009  0.060  108.1         106.3
g_status.u_column.q                        72         clk  1.000  0.134  0.642   97.1          79.6
g_status.u_west.q                          72         clk  1.000  0.134  0.642   95.5          79.7
g_column.u_data.q                         384  clk, gated  0.132  0.038  0.100   86.4          53.3
u_return.u_output.g_entry.word            704  clk, gated  0.001  0.000  0.000   80.5           1.1
u_return.g_count.u_counts.count            72         clk  1.000  0.016  0.059   80.1          77.7
u_return.root_data                         64  clk, gated  0.785  0.224  0.572   78.9          53.4
u_return_data.q                            64  clk, gated  0.785  0.224  0.572   77.7          53.4
u_dispatch.g_tile.drain_count              60         clk  1.000  0.000  0.000   67.7          67.6
u_return.g_count.u_counts.write_pointer    60         clk  1.000  0.012  0.030   63.2          61.6
u_return.g_count.u_counts.read_pointer     60         clk  1.000  0.012  0.030   63.1          61.6
u_split_count.u_splits.count               48  clk, gated  0.966  0.059  0.818   56.8          50.9
u_dispatch.g_tile.wake_count               48         clk  1.000  0.000  0.000   54.2          54.1
g_status.g_mid.u_mid.q                     36         clk  1.000  0.133  0.642   48.4          39.8
u_dispatch.u_order.g_entry.word           512  clk, gated  0.004  0.001  0.002   45.5           2.3
u_return.u_records.count                   48  clk, gated  0.785  0.033  0.783   45.0          41.6
u_west_group.q                             64  clk, gated  0.395  0.114  0.293   41.7          26.7
u_east_group.q                             64  clk, gated  0.391  0.111  0.281   40.3          26.5
u_return.u_roots.count                     48  clk, gated  0.540  0.022  0.538   31.0          28.5
u_dispatch.g_tile.credit                   24         clk  1.000  0.043  0.060   27.3          25.1
u_rec_in.u_tests.count                     48  clk, gated  0.361  0.015  0.359   20.9          19.2
u_return.g_count.u_counts.g_entry.word   1152  clk, gated  0.002  0.000  0.001   18.7           2.9
u_mid_pull.q                               12         clk  1.000  0.060  0.060   14.6          13.2
u_west_pull.q                              12         clk  1.000  0.060  0.060   14.5          13.2
u_west_valid.q                             12         clk  1.000  0.060  0.060   14.4          13.3
g_tile.g_east.u_mid_control.q              12         clk  1.000  0.030  0.060   14.1          13.4
u_west_enable.q                            12         clk  1.000  0.000  0.000   13.6          13.5
u_regs.u_enable_sync.stage2                12         clk  1.000  0.000  0.000   13.6          13.5
u_regs.u_enable_sync.stage1                12         clk  1.000  0.000  0.000   13.6          13.5
u_dispatch.g_tile.pin                      12         clk  1.000  0.000  0.000   13.6          13.5
u_return.g_count.u_counts.valid            12         clk  1.000  0.007  0.021   13.3          13.1
u_dispatch.u_order.count                    8         clk  1.000  0.178  0.434   10.8           8.3
u_dispatch.u_order.read_pointer             7         clk  1.000  0.102  0.359    8.5           7.2
u_dispatch.u_order.write_pointer            7         clk  1.000  0.102  0.359    8.4           7.2
g_column.u_valid.q                          6         clk  1.000  0.120  0.120    8.2           6.5
u_return.u_clusters.count                  48  clk, gated  0.135  0.006  0.133    7.9           7.2
u_split_count.u_splits.step_q               4         clk  1.000  0.519  0.570    7.8           4.1
=======================================  ====  ==========  =====  =====  =====  =====  ============

Registers on a root clock
-------------------------

Register groups of ciu_tile_900 on a root clock, reached from the port through buffers only or through gates that the workload holds open: 50 groups, 393 bits, 0.443 mW.

======================================  ====  ===================  =====  =====  =====  =====  ============
Register group                          Bits                Clock   Open  Loads   Most     uW  Clock pin uW
======================================  ====  ===================  =====  =====  =====  =====  ============
u_result.g_context.count                  96  clk, gate held open  1.000  0.000  0.001  101.0         100.7
u_root_out.write_select                   36  clk, gate held open  1.000  0.002  0.002   40.5          40.3
u_root_out.announce_select                36  clk, gate held open  1.000  0.002  0.002   40.5          40.3
u_root_out.pull_select                    36  clk, gate held open  1.000  0.002  0.002   40.5          40.3
u_root_out.order                          36  clk, gate held open  1.000  0.000  0.001   37.5          37.3
u_split.g_context.u_stack.level           14  clk, gate held open  1.000  0.086  0.191   17.3          15.1
u_result.g_context.count_used             10  clk, gate held open  1.000  0.006  0.031   11.4          11.2
u_result.g_context.free_count             10  clk, gate held open  1.000  0.027  0.065   11.1          10.4
u_poly_build.g_unit.u_mac.stage_valid      8  clk, gate held open  1.000  0.020  0.020    8.8           8.5
u_poly_build.slot                          5  clk, gate held open  1.000  0.350  0.875    8.7           5.1
u_result.g_context.write_pointer           8  clk, gate held open  1.000  0.016  0.033    8.5           8.2
u_result.g_context.read_pointer            8  clk, gate held open  1.000  0.016  0.033    8.5           8.2
u_result.g_context.count_write_pointer     8  clk, gate held open  1.000  0.007  0.015    8.4           8.2
u_result.g_context.count_read_pointer      8  clk, gate held open  1.000  0.007  0.015    8.4           8.2
u_result.g_context.test_records            6  clk, gate held open  1.000  0.012  0.026    6.9           6.6
u_root_out.waiting                         6  clk, gate held open  1.000  0.007  0.033    6.8           6.7
u_root_out.used                            6  clk, gate held open  1.000  0.020  0.058    6.7           6.4
u_root_out.announced                       6  clk, gate held open  1.000  0.016  0.059    6.7           6.5
u_align.step                               4  clk, gate held open  1.000  0.150  0.300    5.6           4.2
u_poly_build.finish                        4  clk, gate held open  1.000  0.060  0.060    4.9           4.5
u_split.go                                 2  clk, gate held open  1.000  0.575  0.577    4.1           2.1
u_root_out.root_count                      3  clk, gate held open  1.000  0.021  0.030    3.5           3.4
u_split.sum_valid                          1  clk, gate held open  1.000  0.631  0.631    3.0           1.0
u_split.go_right                           2  clk, gate held open  1.000  0.162  0.165    2.9           2.1
u_split.held_final                         2  clk, gate held open  1.000  0.012  0.014    2.3           2.3
u_split.busy                               2  clk, gate held open  1.000  0.030  0.031    2.3           2.2
u_rec_buffer.complete                      2  clk, gate held open  1.000  0.044  0.059    2.3           2.1
u_split.split_event                        1  clk, gate held open  1.000  0.631  0.631    2.3           1.0
u_split.held_valid                         2  clk, gate held open  1.000  0.030  0.031    2.2           2.1
u_poly_queue.count                         2  clk, gate held open  1.000  0.019  0.031    2.2           2.1
u_split.any_record                         2  clk, gate held open  1.000  0.021  0.021    2.1           2.1
u_poly_queue.read_index                    2  clk, gate held open  1.000  0.010  0.010    2.1           2.1
u_poly_queue.write_index                   2  clk, gate held open  1.000  0.010  0.010    2.1           2.1
u_split.op_valid                           1  clk, gate held open  1.000  0.631  0.631    2.1           1.0
u_rec_buffer.beat_credit                   1  clk, gate held open  1.000  0.060  0.060    1.3           1.1
u_rec_buffer.beat_valid_q                  1  clk, gate held open  1.000  0.060  0.060    1.2           1.1
u_poly_build.result_ready                  1  clk, gate held open  1.000  0.060  0.060    1.2           1.1
u_poly_build.projected                     1  clk, gate held open  1.000  0.060  0.060    1.2           1.1
u_rec_buffer.partial                       1  clk, gate held open  1.000  0.060  0.060    1.2           1.1
u_root_out.root_valid                      1  clk, gate held open  1.000  0.060  0.060    1.2           1.1
u_root_out.pull_q                          1  clk, gate held open  1.000  0.060  0.060    1.2           1.1
u_root_out.root_done                       1  clk, gate held open  1.000  0.048  0.048    1.2           1.1
enable_q                                   1                  clk  1.000  0.000  0.000    1.1           1.1
reset_n_q                                  1                  clk  1.000  0.000  0.000    1.1           1.1
u_poly_build.next_overflow                 1  clk, gate held open  1.000  0.000  0.000    1.1           1.1
u_align.aligned_valid                      1  clk, gate held open  1.000  0.007  0.007    1.1           1.1
u_poly_build.active                        1  clk, gate held open  1.000  0.007  0.007    1.1           1.1
u_poly_build.live_valid                    1  clk, gate held open  1.000  0.007  0.007    1.1           1.1
u_split.next_valid                         1  clk, gate held open  1.000  0.018  0.018    1.1           1.1
u_poly_queue.head_valid                    1  clk, gate held open  1.000  0.028  0.028    1.1           1.0
======================================  ====  ===================  =====  =====  =====  =====  ============

Register groups of ciu_top_900b on a root clock, reached from the port through buffers only or through gates that the workload holds open: 79 groups, 859 bits, 1.004 mW.

=======================================  ====  =====  =====  =====  =====  =====  ============
Register group                           Bits  Clock   Open  Loads   Most     uW  Clock pin uW
=======================================  ====  =====  =====  =====  =====  =====  ============
u_dispatch.g_tile.outstanding              96    clk  1.000  0.009  0.060  108.1         106.3
g_status.u_column.q                        72    clk  1.000  0.134  0.642   97.1          79.6
g_status.u_west.q                          72    clk  1.000  0.134  0.642   95.5          79.7
u_return.g_count.u_counts.count            72    clk  1.000  0.016  0.059   80.1          77.7
u_dispatch.g_tile.drain_count              60    clk  1.000  0.000  0.000   67.7          67.6
u_return.g_count.u_counts.write_pointer    60    clk  1.000  0.012  0.030   63.2          61.6
u_return.g_count.u_counts.read_pointer     60    clk  1.000  0.012  0.030   63.1          61.6
u_dispatch.g_tile.wake_count               48    clk  1.000  0.000  0.000   54.2          54.1
g_status.g_mid.u_mid.q                     36    clk  1.000  0.133  0.642   48.4          39.8
u_dispatch.g_tile.credit                   24    clk  1.000  0.043  0.060   27.3          25.1
u_mid_pull.q                               12    clk  1.000  0.060  0.060   14.6          13.2
u_west_pull.q                              12    clk  1.000  0.060  0.060   14.5          13.2
u_west_valid.q                             12    clk  1.000  0.060  0.060   14.4          13.3
g_tile.g_east.u_mid_control.q              12    clk  1.000  0.030  0.060   14.1          13.4
u_west_enable.q                            12    clk  1.000  0.000  0.000   13.6          13.5
u_regs.u_enable_sync.stage2                12    clk  1.000  0.000  0.000   13.6          13.5
u_regs.u_enable_sync.stage1                12    clk  1.000  0.000  0.000   13.6          13.5
u_dispatch.g_tile.pin                      12    clk  1.000  0.000  0.000   13.6          13.5
u_return.g_count.u_counts.valid            12    clk  1.000  0.007  0.021   13.3          13.1
u_dispatch.u_order.count                    8    clk  1.000  0.178  0.434   10.8           8.3
u_dispatch.u_order.read_pointer             7    clk  1.000  0.102  0.359    8.5           7.2
u_dispatch.u_order.write_pointer            7    clk  1.000  0.102  0.359    8.4           7.2
g_column.u_valid.q                          6    clk  1.000  0.120  0.120    8.2           6.5
u_split_count.u_splits.step_q               4    clk  1.000  0.519  0.570    7.8           4.1
u_regs.u_pin_sync.stage1                   12   hclk  1.000  0.000  0.000    6.0           6.0
u_regs.u_pin_sync.stage2                   12   hclk  1.000  0.000  0.000    6.0           6.0
u_split_count.north_sum                     3    clk  1.000  0.518  0.573    6.0           3.1
u_split_count.south_sum                     3    clk  1.000  0.484  0.533    6.0           3.1
u_return.next_tile                          4    clk  1.000  0.165  0.354    5.5           4.1
u_dispatch.target_tile                      4    clk  1.000  0.165  0.354    5.5           4.1
u_return.remaining                          3    clk  1.000  0.386  0.579    5.3           3.2
u_dispatch.last_tile                        4    clk  1.000  0.165  0.354    5.3           4.1
u_dispatch.returned_tile_q                  4    clk  1.000  0.165  0.354    5.3           4.1
u_return.current_tile                       4    clk  1.000  0.165  0.354    5.2           4.1
u_return.reserved                           4    clk  1.000  0.083  0.182    4.9           4.3
u_rec_in.u_fifo.count                       2    clk  1.000  0.718  0.718    4.8           2.1
u_return.u_output.write_pointer             4    clk  1.000  0.000  0.000    4.5           4.5
u_return.u_output.read_pointer              4    clk  1.000  0.000  0.000    4.5           4.5
u_return.u_output.count                     4    clk  1.000  0.000  0.000    4.5           4.5
u_rec_in.release_count                      3    clk  1.000  0.000  0.001    3.4           3.4
u_group_valid.q                             2    clk  1.000  0.127  0.130    2.8           2.1
u_dispatch.second_beat                      1    clk  1.000  0.718  0.718    2.5           1.0
u_rec_in.u_tests.step_q                     1    clk  1.000  0.718  0.718    2.4           1.0
u_tile_reset.q                              2    clk  1.000  0.000  0.000    2.3           2.3
u_rec_in.u_fifo.full                        1    clk  1.000  0.718  0.718    2.3           1.0
u_dispatch.returned_q                       1    clk  1.000  0.414  0.414    1.8           1.0
u_rec_in.u_fifo.write_pointer               1    clk  1.000  0.359  0.359    1.8           1.0
u_rec_in.u_fifo.read_pointer                1    clk  1.000  0.359  0.359    1.7           1.0
u_regs.source                               3   hclk  1.000  0.004  0.004    1.5           1.5
u_regs.counter_index                        3   hclk  1.000  0.001  0.001    1.5           1.5
u_return.u_roots.step_q                     1    clk  1.000  0.236  0.236    1.5           1.0
u_return.u_clusters.step_q                  1    clk  1.000  0.189  0.189    1.4           1.1
u_dispatch.u_order.full                     1    clk  1.000  0.121  0.121    1.3           1.1
u_spine_reset.q                             1    clk  1.000  0.000  0.000    1.1           1.1
u_regs.u_request_sync.stage1                1    clk  1.000  0.002  0.002    1.1           1.1
u_regs.u_request_sync.stage2                1    clk  1.000  0.002  0.002    1.1           1.1
u_return.u_output.valid                     1    clk  1.000  0.000  0.000    1.1           1.1
u_regs.compute_reset                        1    clk  1.000  0.000  0.000    1.1           1.1
u_return.u_invalids.step_q                  1    clk  1.000  0.000  0.000    1.1           1.1
u_rec_in.released                           1    clk  1.000  0.000  0.000    1.1           1.1
u_regs.acknowledge                          1    clk  1.000  0.002  0.002    1.1           1.1
u_dispatch.u_order.valid                    1    clk  1.000  0.000  0.000    1.1           1.1
u_return.next_valid                         1    clk  1.000  0.000  0.000    1.1           1.1
u_return.current_valid                      1    clk  1.000  0.027  0.027    1.1           1.1
u_return.u_records.step_q                   1    clk  1.000  0.027  0.027    1.1           1.1
u_return.root_valid                         1    clk  1.000  0.027  0.027    1.1           1.1
u_rec_in.u_fifo.valid                       1    clk  1.000  0.000  0.000    1.1           1.1
u_return_valid.q                            1    clk  1.000  0.027  0.027    1.1           1.1
u_return.popped_q                           1    clk  1.000  0.027  0.027    1.1           1.1
u_regs.waiting                              1   hclk  1.000  0.004  0.004    0.5           0.5
u_regs.u_acknowledge_sync.stage1            1   hclk  1.000  0.004  0.004    0.5           0.5
u_regs.ahb_hreadyout                        1   hclk  1.000  0.004  0.004    0.5           0.5
u_regs.request                              1   hclk  1.000  0.004  0.004    0.5           0.5
u_regs.u_acknowledge_sync.stage2            1   hclk  1.000  0.003  0.003    0.5           0.5
u_regs.error_tail                           1   hclk  1.000  0.000  0.000    0.5           0.5
u_regs.write_pending                        1   hclk  1.000  0.000  0.000    0.5           0.5
u_regs.u_compute_reset_sync.stage2          1   hclk  1.000  0.000  0.000    0.5           0.5
u_regs.u_compute_reset_sync.stage1          1   hclk  1.000  0.000  0.000    0.5           0.5
u_regs.ahb_hresp                            1   hclk  1.000  0.000  0.000    0.5           0.5
=======================================  ====  =====  =====  =====  =====  =====  ============

Source lines
------------

The tables come from lines such as these (tabs as in the files).

``build/signoff/ciu_tile_900/power/instances.tsv``:

::

   clkbuf_0_clk	BUFx12f_ASAP7_75t_L	5.214461452851538e-6	7.813709089532495e-6	4.024856892215212e-9	1.3032195056439377e-5
   u_result.g_context[0].count[0][0]$_DFFE_PP_	SDFHx1_ASAP7_75t_L	1.0294784260622691e-6	3.0020824715037975e-10	2.597369208601208e-9	1.0323760761821177e-6

``build/signoff/ciu_tile_900/activity/activity.tcl``:

::

   set "::so::activity(clk)" {1.79856e+09 0.499979}
   set "::so::activity(u_root_gate.u_icg.ENA)" {0 1}
   set "::so::activity(u_result.g_context\[0\].count\[0\]\[0\]\$_DFFE_PP_.CLK)" {1.79856e+09 0.499979}
   set "::so::activity(u_result.g_context\[0\].count\[0\]\[0\]\$_DFFE_PP_.QN)" {484503 0.555068}

``build/signoff/ciu_tile_900/report.json``:

::

     "power_mw": 6.249901729559355,
     "leakage_power_mw": 0.05903922101631884,
     "sequential_power_mw": 2.1771522313551728,

``build/signoff/ciu_top_900b/report.json``:

::

     "power_mw": 93.24344970718808,
     "leakage_power_mw": 0.1868130669238732,
     "macro_power_mw": 74.99882075471224,
       "each ciu_tile counts with the 6.25 mW of its own run"

``build/signoff/ciu_top_900b/power/instances.tsv``:

::

   u_tile0	ciu_tile	0.0	0.0	0.0	0.0

The timing sessions' totals include leakage and the 32 spare flip-flops of the tile and 58 of the
top:

``build/power_breakdown/ciu_tile_900/power_groups.log``:

::

   registers: 9560, 38224 pins held still
   registers: 2.1770 mW as annotated
   registers: 1.1696 mW with only the clock pins toggling

``build/power_breakdown/ciu_top_900b/power_groups.log``:

::

   registers: 6824, 27288 pins held still
   registers: 3.1511 mW as annotated
   registers: 2.0772 mW with only the clock pins toggling

Commands
--------

The rule ``power-breakdown`` runs the timing session on three threads, about 5 s, and writes the
tables from the register table that it leaves::

   make power-breakdown POWER_LEVEL=ciu_tile_900
   make power-breakdown POWER_LEVEL=ciu_top_900b POWER_DB=build/ciu_top_900b/final/ciu_top.odb \
     POWER_MACROS=build/ciu_tile_900/views/ciu_tile_TT.lib

Without ``--clock-pins`` the registers form one row. The script stops with a message and exit
status 1 on a missing file, a line of ``instances.tsv`` or ``activity.tcl`` that it cannot read, a
netlist cell with no power line, or rows that miss ``power_mw`` by more than 0.5 %. A copy of the
tile's run with ``instances.tsv`` cut at 3,000,000 bytes stops at its line 47,526.

Findings
--------

In the tile, the registers are the largest group with 2.150 mW, 34.4 % of 6.250 mW, of which
1.142 mW (18.3 %) are their clock pins by the own estimate. Logic takes 1.928 mW (30.8 %), mostly
in ``u_poly_build`` (0.921 mW) and ``u_split`` (0.776 mW). The clock network takes 1.281 mW
(20.5 %): 0.656 mW in the 78 root buffers, 0.196 mW in the 13 buffers below ``u_root_gate``,
0.243 mW in the 353 buffers below unit gates and 0.186 mW in the 97 clock gates. Repair cells take
0.581 mW (9.3 %), hold buffers 0.249 mW (4.0 %) and leakage 0.059 mW. Spares and fill take less
than 1 uW.

At the top, the twelve tiles take 74.999 mW (80.4 %). Of the top's own 18.244 mW, the 14,920
``load_slew*`` repair buffers take 6.351 mW (34.8 %), the clock network 5.334 mW (3.277 mW in the
226 root ``clkbuf_*`` buffers on ``clk``), the registers 3.132 mW (2.058 mW at their clock pins by
the own estimate), the ``rebuffer*`` cells 1.954 mW and logic 0.697 mW.

Apart from ``u_poly_build.g_unit.u_mac.tie1`` (2 bits, 1.8 uW), every register group of the tile
whose clock opens in at least half the cycles while no bit changes in more than 10 % of them sits
below ``u_root_gate`` alone, so its clock opens in every cycle. ``u_result.g_context.count`` (96 bits, Loads 0.000, Most
0.001, 101.0 uW), ``u_root_out.write_select``, ``announce_select`` and ``pull_select`` (36 bits
each, Loads 0.002, 40.5 uW each) and ``u_root_out.order`` (36 bits, 37.5 uW) take 260.0 uW
together, 4.2 % of the tile and 3.120 mW in the twelve tiles, nearly all at their clock pins. The
tile's 50 groups on a root clock hold 393 bits and take 0.443 mW, 0.422 mW of it at the clock
pins. In 42 of them (363 bits, 0.397 mW) no bit changes in more than 10 % of the cycles. Gated
groups whose clock opens far more often than their busiest bit changes are ``u_split.sum_coef``
(Open 0.607, Most 0.308, 179.5 uW), ``u_split.op_triple`` (0.607 against 0.310, 151.6 uW) and the
MAC registers of ``u_poly_build`` (0.811 against 0.39 to 0.45). For these, Most gives only a lower
bound of the cycles with a change, so the gain of a narrower enable is not known from these files.

At the top, no gated register group fits that description, and every group on a root clock hangs
on ``clk`` or ``hclk`` with no gate. The 79
groups hold 859 bits and take 1.004 mW, 0.911 mW at the clock pins. In 51 of them (601 bits,
0.646 mW) no bit changes in more than 10 % of the cycles. The largest are
``u_dispatch.g_tile.outstanding`` (96 bits, Loads 0.009, Most 0.060, 108.1 uW),
``u_return.g_count.u_counts.count`` (72 bits, 0.016, 0.059, 80.1 uW),
``u_dispatch.g_tile.drain_count`` (60 bits, Loads and Most 0.000, 67.7 uW),
``u_return.g_count.u_counts.write_pointer`` and ``read_pointer`` (60 bits each, 0.012, 0.030,
63.2 and 63.1 uW), ``u_dispatch.g_tile.wake_count`` (48 bits, 0.000 and 0.000, 54.2 uW) and
``u_dispatch.g_tile.credit`` (24 bits, 0.043, 0.060, 27.3 uW), 463.7 uW together. The
``g_status`` registers on ``clk`` (180 bits, 241.0 uW) change in at least 64 % of the cycles.

Not checked: glitch power, which sign-off leaves out because the activity comes from a run without
cell delays, and the clock pin split with sign-off's own power check. The unit of a flattened logic cell is a
majority over the registers it feeds, and 70 cells of the tile and 588 of the top reach no register.
