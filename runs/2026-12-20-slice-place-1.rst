Slice placement 1: first placement of the synthesized slice
===========================================================

The first netlist of the lane slice (20,975 cells, 6,852 flops, two SRAMs) went
through the floorplan and placement at the slow corner with the functional
constraints. The outline came out at 84.888 x 125.000 um for 48.0% at the
floorplan, against the plan's first estimate of 67.416 um, because the netlist
holds about 1,200 um² more cell area than that estimate. Placement met setup
with ideal clocks.

::

   wns max 0.00
   tns max 0.00
   worst slack max 24.44
   clk period_min = 895.89 fmax = 1116.20

The ring registers did not stand where the plan puts them. The outward leg
enters at the near (west) edge, yet its 760 data-ring registers were placed at
a median x of 75.9 um, next to the far edge where their outputs leave. The
inward registers sat at 29.4 um, towards the near edge. The placer saw the
same wire length for a register anywhere on the straight line between its two
pins and drew it towards the larger fan-in of the take logic. A hop then
starts at the output edge of one slice and crosses the next slice before its
register, which moves the long wire from the launching slice into the
receiving one and leaves short hops from a register to the next slice's input
logic, which is a hold risk between slices.

The fix is placement guidance (run 2): every flop that drives a ring output,
found by tracing the output ports back through buffers and inverters, joins a
region along the edge where its leg enters.

Hold was not repaired (it belongs to the clock-tree step) and reads -47.35 ps
at the SRAM write ports, whose view asks 50 ps of hold. Clocks are ideal and
no global route was run.
