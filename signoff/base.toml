# Ulverston-CRF sign-off settings of release 1.3's layout, shared by both speed grades

[vars]
def = "build/flow/final.def"
synth = "build/synth/ulverston_crf.v"

[files]
synth = "$synth"
def = "$def"
gds = "build/flow/final.gds"

# Hand-off views, committed as built by make views: the abstract, and for each speed grade
# the timing views and hand-off constraints
[[rebuilt]]
committed = "views/ulverston_crf.lef"
built = "build/flow/views/ulverston_crf.lef"

[[rebuilt]]
committed = "views/1.5.1/ulverston_crf_spare_cells.tsv"
built = "build/flow/views/ulverston_crf_spare_cells.tsv"

[[rebuilt]]
committed = "views/1.5.1/ulverston_crf_scan_chains.tsv"
built = "build/flow/views/ulverston_crf_scan_chains.tsv"

[[rebuilt]]
committed = "views/1.5.1/1067/ulverston_crf_slow.lib"
built = "build/flow/views/1067/ulverston_crf_slow.lib"

[[rebuilt]]
committed = "views/1.5.1/1067/ulverston_crf_fast.lib"
built = "build/flow/views/1067/ulverston_crf_fast.lib"

[[rebuilt]]
committed = "views/1.5.1/1067/ulverston_crf_func_slow.sdc"
built = "build/flow/views/1067/ulverston_crf_func_slow.sdc"

[[rebuilt]]
committed = "views/1.5.1/1067/ulverston_crf_func_fast.sdc"
built = "build/flow/views/1067/ulverston_crf_func_fast.sdc"

[[rebuilt]]
committed = "views/1.5.1/1067/ulverston_crf_shift_slow.sdc"
built = "build/flow/views/1067/ulverston_crf_shift_slow.sdc"

[[rebuilt]]
committed = "views/1.5.1/1067/ulverston_crf_shift_fast.sdc"
built = "build/flow/views/1067/ulverston_crf_shift_fast.sdc"

[[rebuilt]]
committed = "views/1.5.1/1000/ulverston_crf_slow.lib"
built = "build/flow/views/1000/ulverston_crf_slow.lib"

[[rebuilt]]
committed = "views/1.5.1/1000/ulverston_crf_fast.lib"
built = "build/flow/views/1000/ulverston_crf_fast.lib"

[[rebuilt]]
committed = "views/1.5.1/1000/ulverston_crf_func_slow.sdc"
built = "build/flow/views/1000/ulverston_crf_func_slow.sdc"

[[rebuilt]]
committed = "views/1.5.1/1000/ulverston_crf_func_fast.sdc"
built = "build/flow/views/1000/ulverston_crf_func_fast.sdc"

[[rebuilt]]
committed = "views/1.5.1/1000/ulverston_crf_shift_slow.sdc"
built = "build/flow/views/1000/ulverston_crf_shift_slow.sdc"

[[rebuilt]]
committed = "views/1.5.1/1000/ulverston_crf_shift_fast.sdc"
built = "build/flow/views/1000/ulverston_crf_shift_fast.sdc"

# Lane clock gates, checked from inside the lanes, which design.json's bench may not reach
# The mutants check runs a flat netlist, in which the checker finds no lane to bind to, so
# make lane-clock judges the gates on the RTL (fault lane_gate_open).
[[extra_bench]]
top = "crf_tb"
files = ["tb/crf_tb_pkg.sv", "tb/crf_tb_apb_driver.sv", "tb/crf_tb_axi_memory.sv", "tb/crf_tb_stream_sink.sv",
         "tb/crf_tb_passthrough.sv", "tb/crf_tb.sv", "tb/crf_tb_lane_clock.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +case=random1 +seed=1", "+test=core_reset +case=small"]

# Planted faults, one for each review finding that the bench catches
[[fault]]
name = "fill_wrap"
patch = "tests/faults/fill_wrap.patch"
fails = "bench:run/test=edges,case=edges,case2=last_column"

[[fault]]
name = "frame_bottom"
patch = "tests/faults/frame_bottom.patch"
fails = "bench:run/test=edges,case=edges,case2=last_column"

[[fault]]
name = "page_cross"
patch = "tests/faults/page_cross.patch"
fails = "bench:run/test=edges,case=edges,case2=last_column"

[[fault]]
name = "coordinate_wrap"
patch = "tests/faults/coordinate_wrap.patch"
fails = "bench:run/test=edges,case=edges,case2=last_column"

[[fault]]
name = "unpinned"
patch = "tests/faults/unpinned.patch"
fails = "bench:run/test=scattered,case=scattered"

[[fault]]
name = "victim_unstalled"
patch = "tests/faults/victim_unstalled.patch"
fails = "bench:run/test=workload,case=workload"

[[fault]]
name = "pt_reset"
patch = "tests/faults/pt_reset.patch"
fails = "bench:run/test=core_reset,case=small"

[[fault]]
name = "stray_taken"
patch = "tests/faults/stray_taken.patch"
fails = "bench:run/test=axi_error,case=small"

[[fault]]
name = "late_entry"
patch = "tests/faults/late_entry.patch"
fails = "bench:run/test=backpressure,case=random3,seed=3,case2=slow_row"

# FORMAT, taken from release 1.2 (ECO-1, ECO-2)
[[fault]]
name = "format_busy"
patch = "tests/faults/format_busy.patch"
fails = "bench:run/test=registers,case=small,seed=5"

[[fault]]
name = "format_start"
patch = "tests/faults/format_start.patch"
fails = "bench:run/test=apb_reset,case=small"

# Zero-point padding, taken from release 1.4 (ME-2): byte 8's pad select on byte 7's keep
# bit, pad bytes that follow the APB register, and pad bytes that change while tready holds
# the beat
[[fault]]
name = "zero_point_shared"
patch = "tests/faults/zero_point_shared.patch"
fails = "bench:run/test=registers,case=small,seed=5"

[[fault]]
name = "zero_point_format"
patch = "tests/faults/zero_point_format.patch"
fails = "bench:run/test=apb_reset,case=small"

[[fault]]
name = "zero_point_held"
patch = "tests/faults/zero_point_held.patch"
fails = "bench:run/test=backpressure,case=random3,seed=3,case2=slow_row"

# The lane gate checker binds into the lanes, so it runs on the RTL in an own check
[[fault]]
name = "lane_gate_open"
patch = "tests/faults/lane_gate_open.patch"
command = "make lane-clock"
says = "lane clock ran a cycle after the lane went idle"
