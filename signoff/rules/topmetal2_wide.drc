source($input, $top_cell)
report("TopMetal2 spacing beside wide lines", $report)
deep

# Beside a TopMetal2 line wider than 5 um, over a parallel run of more than 50 um, the kit
# recommends 5 um of space (TM2.bR). The main and extra rules leave it out. The check is transparent,
# because each wide line is also in the first layer and would otherwise shield its own neighbour.
wide = 5.0
space = 5.0
run = 50.0
top_metal2 = input(134, 0)
wide_lines = top_metal2.sized(-(wide / 2).um).sized((wide / 2).um)
top_metal2.sep(wide_lines, space.um, projection, transparent, projection_limits((run + 0.001).um, nil))
  .output("TM2.bR", "TopMetal2 space beside a line wider than #{wide} um, over a run of more than #{run} um: #{space} um")
