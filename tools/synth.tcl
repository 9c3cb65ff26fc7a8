# Synthesis of Ulverston-CRF with gatesyn

set out $::env(SYNTH_OUT)
set kit $::env(PLATFORM_DIR)
set libs $kit/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, RVT first, then LVT
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Read the SRAMs as black boxes with timing
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty $libs/$macro.lib
}

# Read the cells' sizes for the wire estimate
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $kit/lef/$macro.lef
}

# Keep out cells that scan or routing can't take
# DFFHQx4 and the falling-edge Q flops have no scan twin, so every flop must come
# out as DFFHQN, which the layout swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* ICGx*DC_*}

# Keep registers as written, for the equivalence proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Give each constant output a tie cell of its own, so that no two ports share a net
set_tie_cells -per_port

# Clock gates on register groups that share one enable
# ICGx1 for each group of at least 8 bits; the layout may size it. Left on their hold
# multiplexers: the grant loop registers of each lane, the pass-through stages and the
# synchronizer flops. Synthesis also leaves a group on its multiplexer where its
# enable is late or untimed (SEQ-011 in the log).
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 \
    -except {u_lane*.loop_* u_pt.* *meta_q* *sync_q*}

# Read the design
read_rtl -top $::env(SYNTH_TOP) -parameter LANES=$::env(SYNTH_LANES) {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build for the core clock
synthesize -effort high -stages $out/stages

# Write the netlist and its reports
write_netlist $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
