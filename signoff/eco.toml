# Ulverston-CRF release 1.4 sign-off settings: the zero-point padding as a metal-only ECO on
# release 1.3's routed layout, shared by both speed grades

[vars]
def = "build/eco/layout/final.def"
synth = "build/eco/synth/ulverston_crf.v"

[files]
synth = "$synth"
def = "$def"
gds = "build/eco/layout/final.gds"

# Release 1.3's routed layout, which the ECO keeps but for the spare cells' input nets
# The spares were placed in release 1.3, so no cell is added, removed or moved; the ECO
# reroutes only the nets whose pins changed, on the signal layers below the power grid.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]

# Hand-off views of release 1.4, committed as built by make eco-views: the abstract, which
# stays release 1.3's byte for byte, the spare list with the used spares, and for each speed
# grade the timing views and hand-off constraints
[[rebuilt]]
committed = "views/ulverston_crf.lef"
built = "build/eco/views/ulverston_crf.lef"

[[rebuilt]]
committed = "views/1.4/ulverston_crf_spare_cells.tsv"
built = "build/eco/views/ulverston_crf_spare_cells.tsv"

[[rebuilt]]
committed = "views/1.4/1067/ulverston_crf_slow.lib"
built = "build/eco/views/1067/ulverston_crf_slow.lib"

[[rebuilt]]
committed = "views/1.4/1067/ulverston_crf_fast.lib"
built = "build/eco/views/1067/ulverston_crf_fast.lib"

[[rebuilt]]
committed = "views/1.4/1067/ulverston_crf_func_slow.sdc"
built = "build/eco/views/1067/ulverston_crf_func_slow.sdc"

[[rebuilt]]
committed = "views/1.4/1067/ulverston_crf_func_fast.sdc"
built = "build/eco/views/1067/ulverston_crf_func_fast.sdc"

[[rebuilt]]
committed = "views/1.4/1067/ulverston_crf_shift_slow.sdc"
built = "build/eco/views/1067/ulverston_crf_shift_slow.sdc"

[[rebuilt]]
committed = "views/1.4/1067/ulverston_crf_shift_fast.sdc"
built = "build/eco/views/1067/ulverston_crf_shift_fast.sdc"

[[rebuilt]]
committed = "views/1.4/1000/ulverston_crf_slow.lib"
built = "build/eco/views/1000/ulverston_crf_slow.lib"

[[rebuilt]]
committed = "views/1.4/1000/ulverston_crf_fast.lib"
built = "build/eco/views/1000/ulverston_crf_fast.lib"

[[rebuilt]]
committed = "views/1.4/1000/ulverston_crf_func_slow.sdc"
built = "build/eco/views/1000/ulverston_crf_func_slow.sdc"

[[rebuilt]]
committed = "views/1.4/1000/ulverston_crf_func_fast.sdc"
built = "build/eco/views/1000/ulverston_crf_func_fast.sdc"

[[rebuilt]]
committed = "views/1.4/1000/ulverston_crf_shift_slow.sdc"
built = "build/eco/views/1000/ulverston_crf_shift_slow.sdc"

[[rebuilt]]
committed = "views/1.4/1000/ulverston_crf_shift_fast.sdc"
built = "build/eco/views/1000/ulverston_crf_shift_fast.sdc"

# The ECO's own targets, as both grades share them
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# Lane clock gates, checked from inside the lanes, which design.json's bench may not reach
# The mutants check runs a flat netlist, in which the checker finds no lane to bind to, so
# make eco-lane-clock judges the gates on the patched copy's RTL (fault lane_gate_open).
[[extra_bench]]
top = "crf_tb"
files = ["build/eco/design/tb/crf_tb_pkg.sv", "build/eco/design/tb/crf_tb_apb_driver.sv", "build/eco/design/tb/crf_tb_axi_memory.sv", "build/eco/design/tb/crf_tb_stream_sink.sv",
         "build/eco/design/tb/crf_tb_passthrough.sv", "build/eco/design/tb/crf_tb.sv", "build/eco/design/tb/crf_tb_lane_clock.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +case=random1 +seed=1", "+test=core_reset +case=small"]

# Planted faults, one for each review finding that the bench catches
# Each is planted in the base RTL, and its build copies and patches the design again.
[[fault]]
name = "fill_wrap"
patch = "tests/faults/fill_wrap.patch"
build = "make eco-design"
fails = "bench:run/test=edges,case=edges,case2=last_column"

[[fault]]
name = "frame_bottom"
patch = "tests/faults/frame_bottom.patch"
build = "make eco-design"
fails = "bench:run/test=edges,case=edges,case2=last_column"

[[fault]]
name = "page_cross"
patch = "tests/faults/page_cross.patch"
build = "make eco-design"
fails = "bench:run/test=edges,case=edges,case2=last_column"

[[fault]]
name = "coordinate_wrap"
patch = "tests/faults/coordinate_wrap.patch"
build = "make eco-design"
fails = "bench:run/test=edges,case=edges,case2=last_column"

[[fault]]
name = "unpinned"
patch = "tests/faults/unpinned.patch"
build = "make eco-design"
fails = "bench:run/test=scattered,case=scattered"

[[fault]]
name = "victim_unstalled"
patch = "tests/faults/victim_unstalled.patch"
build = "make eco-design"
fails = "bench:run/test=workload,case=workload"

[[fault]]
name = "pt_reset"
patch = "tests/faults/pt_reset.patch"
build = "make eco-design"
fails = "bench:run/test=core_reset,case=small"

[[fault]]
name = "stray_taken"
patch = "tests/faults/stray_taken.patch"
build = "make eco-design"
fails = "bench:run/test=axi_error,case=small"

[[fault]]
name = "late_entry"
patch = "tests/faults/late_entry.patch"
build = "make eco-design"
fails = "bench:run/test=backpressure,case=random3,seed=3,case2=slow_row"

# FORMAT, taken from release 1.2 (ECO-1, ECO-2)
[[fault]]
name = "format_busy"
patch = "tests/faults/format_busy.patch"
build = "make eco-design"
fails = "bench:run/test=registers,case=small,seed=5"

[[fault]]
name = "format_start"
patch = "tests/faults/format_start.patch"
build = "make eco-design"
fails = "bench:run/test=apb_reset,case=small"

# Release 1.4's zero-point faults, planted in the patched copy after it is made: byte 8's pad
# select on byte 7's keep bit (ME-2), pad bytes that follow the APB register, and pad bytes
# that change while tready holds the beat
[[fault]]
name = "zero_point_shared"
build = "make eco-design && patch -p1 -d build/eco/design < tests/faults/zero_point_shared.patch"
fails = "bench:run/test=registers,case=small,seed=5"

[[fault]]
name = "zero_point_format"
build = "make eco-design && patch -p1 -d build/eco/design < tests/faults/zero_point_format.patch"
fails = "bench:run/test=apb_reset,case=small"

[[fault]]
name = "zero_point_held"
build = "make eco-design && patch -p1 -d build/eco/design < tests/faults/zero_point_held.patch"
fails = "bench:run/test=backpressure,case=random3,seed=3,case2=slow_row"

# The lane gate checker binds into the lanes, so it runs on the RTL in an own check
[[fault]]
name = "lane_gate_open"
patch = "tests/faults/lane_gate_open.patch"
build = "make eco-design"
command = "make eco-lane-clock"
says = "lane clock ran a cycle after the lane went idle"
