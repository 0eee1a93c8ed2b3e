# Scan settings

# Scan twin of each plain flop size
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Reset synchronizer flops have an asynchronous clear and no scan twin
set unscanned_masters {DFFASRHQNx1}

set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Chains, the last one for the APB clock alone
set chain_count 16
set core_clock clk
set apb_clock apb_pclk
