source($input, $top_cell)
report("TopMetal2 spacing beside wide lines", $report)
deep

# Beside a TopMetal2 line wider than 5 um, over a parallel run of more than 50 um, the kit
# recommends 5 um of space (TM2.bR). The main and extra rules leave it out. The check is transparent,
# because each wide line is also in the first layer and would otherwise shield its own neighbour.
top_metal2 = input(134, 0)
wide_lines = top_metal2.sized(-2.5.um).sized(2.5.um)
top_metal2.sep(wide_lines, 5.0.um, projection, transparent, projection_limits(50.001.um, nil)).output("TM2.bR", "TopMetal2 space beside a line wider than 5 um, over a run of more than 50 um: 5 um")
