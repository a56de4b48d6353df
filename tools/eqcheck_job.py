#!/usr/bin/env python3
import sys

libraries = sys.argv[1:]
lines = [
    'input_paths: ["in/golden.v", "in/candidate.v"]',
    "verilog_design1_top: kunming",
    "verilog_design2_top: kunming",
    "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: ['clk', 'spi_sck']",
    "control_rule: off",
    "reset: {rst_n: 0}",
    "reset_cycles: 4",
    "constants: {scan_en: 0, test_mode: 0}",
    "hints: ['in/stages']",
    "budget_wall_s: 1500",
    "threads: 8",
]
print("\n".join(lines))
