Top clock tree 1: the trunk at 180 to 185 ps, the spine matched to the slices
=============================================================================

The placement pass estimated 246 to 250 ps from the ``clk`` port to the
slice clock pins at SS with a 2 fF pin, against the budget of 220 ps. Read
along the path to ``u_slice_0/clk`` (placement estimate, 3 fF pin)::

   trunk_root/Y   BUFx12f   cap 69.9  slew  70.8  delay 48.0
   trunk_west/A             slew 156.9  delay 47.4   (191 um of M6 from the root)
   trunk_west/Y   BUFx12f   cap 35.6  slew  49.4  delay 73.8
   trunk_0_1/Y    BUFx12f   cap 21.6  slew  32.2  delay 49.8
   u_slice_0/clk            slew  42.4  delay  9.7

The root wire to a first branch is the largest part. It is 191 um of
least-width M6, 2.3 kohm and 34 fF, so it takes 47 ps and hands the branch
buffer a 157 ps edge, which costs that buffer about 30 ps more. A wider wire
was the first cure: twice the width gave 214 ps in the estimate, but the
width tables of M6 and M7 allow only 0.032 um and then 0.16 um, so the
router drew the doubled rule at the least width, and 0.16 um did not fit
in the corridor (62 routing violations on M6). The root and first branches
became BUFx16f and all trunk buffers took the LVT threshold; the wires keep
twice the spacing. On the routed slice's views (clock pin 12.9 fF):

.. list-table:: ``clk`` port to the slice clock pins, extracted
   :header-rows: 1

   * - trunk
     - SS (ps)
     - spread at SS
     - FF (ps)
     - spread at FF
   * - RVT, BUFx12f root
     - 225.8 to 230.2
     - 4.4
     - 138.0 to 142.6
     - 4.6
   * - LVT, BUFx16f root and first branches
     - 180.0 to 185.4
     - 5.4
     - 120.7 to 126.2
     - 5.5
   * - the same, final layout after the ECO
     - 182.0 to 189.4
     - 7.4
     - 122.3 to 129.9
     - 7.6

Below the trunk the tree is built from the port with the trunk kept as
placed, in LVT buffers like the trunk, so that both scale alike between the
corners. The spine's ring stops hang on copies of the pair buffers and the
rest of the spine on its own branch from the root. After the tree a script
puts delay buffers behind each of the three spine branches while that
brings the mean arrival of its registers nearer to that of the slices'
registers (clock pin plus the slice's own tree by its view, 207.6 ps at SS
and 123.8 ps at FF) at the worse corner. The placement estimate read the
spine's own branch about 35 ps early at both corners against extraction
(+29 and -37 ps estimated, +62 and +5 ps extracted), so that branch is
balanced on the estimate plus 35 ps.

.. list-table:: Mean register arrival against the slices' registers, extracted
   :header-rows: 1

   * - registers
     - SS
     - FF
   * - ring stops (1,954), on the copies of the pair buffers
     - +7.5 ps (final layout +8.1)
     - -1.5 ps (final layout -0.4)
   * - rest of the spine (1,640)
     - +10.4 ps (final layout +9.9)
     - -24.5 ps (final layout -31.0)

Hold was repaired at both corners with ``scan_en`` free in the flow's
constraints. With the placement-stage views the top padded every lane and
bank input for the slice's own unrepaired hold (5,560 hold buffers, 13.7%
of the cell area); with the views bounded by the slice's budgets it took
2,282 to 2,849, and on the routed slice's views 2,629 before and 3,037
after the ECO stage, 7.4% of the top's 2,797 um2 of cells (limit 10%); the
final layout has 2,730, 6.4% of 2,811 um2.
Repair at the tree also moved clock cells for setup until
``SKIP_LAST_GASP`` stopped it, which had left the spine's branch 62 ps late
at SS.

Open: the lane and bank budgets at the slice pins (see the budgets report
of the final stage) and the stand-in views, which were used only until the
routed slice's views appeared.
