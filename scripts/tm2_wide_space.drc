# TM2.bR of the kit's rule table: 5.0 um of space beside a TopMetal2 line wider than 5.0 um over a
# parallel run of more than 50.0 um, not checked in IND regions
source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = input(134, 0)
inductor = input(27, 0)

# transparent, so that a gap between two wide lines is not taken as shielded by their own edges
lines = topmetal2.not(inductor)
wide = lines.sized(-2.5.um).sized(2.5.um)
gaps = lines.space(5.0.um, projection_limits(50.001.um, nil), transparent).polygons
gaps.interacting(wide).output("TM2.bR",
  "Min. space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, is 5.0 um")
