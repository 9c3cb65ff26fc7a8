# Buffers on the test control ports

# buffer_ports leaves out inputs under case analysis, so scan_en and scan_mode get
# their buffers here, by their pins; repair then builds the trees behind them.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach port {scan_en scan_mode} {
    set box [[$block findBTerm $port] getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu) + 1.0}]]
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Connect the supplies of the new buffers
global_connect
