Placement trials
================

The first placements ran the floorplan, grid and placement stages on working netlists of 39,441 cells
(trials 1 to 5) and 40,987 cells (trial 6). Timing is setup at SS with ideal clocks, the constraints'
5% derates and 33 ps of uncertainty, every flop already swapped for its scan twin. These netlists came from
RTL that was still being edited, so the trials cannot be rebuilt from a commit. They decided the grid
pitch and the repair step that the committed flow keeps.

Results
-------

=====  ================================================  ========  =========  ======  ==============
Trial  Change                                            WNS (ps)  TNS (ps)   Fails   GR edges over
                                                                                      adjusted cap.
=====  ================================================  ========  =========  ======  ==============
1      first placement, M5 straps every 5.12 um          -67.7     -89.1      2       62
2      lane pair m fenced beside accumulator macro m     -78.9     -6,072     210     7,776
3      fences removed, setup repair after legalization   +35.6     0          0       58
4      M5 straps every 2.56 um, no setup repair          -48.4     -62.1      2       93
5      as 4, with setup repair                           +35.1     0          0       102
6      netlist of 40,987 cells, as 5                     +43.1     0          0       98
=====  ================================================  ========  =========  ======  ==============

Cause and fix
-------------

In trial 1 both failing ends were product bits of the lane multipliers. The placer had stretched the
multipliers between the dense B registers in the east zone and the adders beside the accumulator
macros, and the last cell of the path drove 12 fF over 47 um::

  u_window_dp.g_lane[0].lane_half -> g_lane[0].u_lane.u_mul.product_high[13]
  AO32x1_ASAP7_75t_R  121 ps  12 fF  slack -67.7 ps

The middle zone was not short of room (3,545 um2 needed in 7,353 um2 of rows), so the pull came from the B
operands. Fencing each lane pair beside its macros (trial 2) made the operand wires from the east longer
and was dropped. Sizing the drivers of the stretched nets after legalization (trial 3) met timing.

Trial 4 came from an IR estimate. With M5 straps every 5.12 um only one VDD strap crossed each bank 1
register file, and the estimated drop there was 46.2 mV (7.3%). Straps every 2.56 um cross every register
file at least twice and gave 15.4 mV (2.44%). This figure is an estimate at SS with the Liberty power of the
typical-only macro views and default activity.

Not checked
-----------

Clocks were ideal and hold was read only at SS. The IR figure is not the sign-off one.
