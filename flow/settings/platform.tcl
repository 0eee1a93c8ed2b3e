# Kit and corners

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Threshold flavours, the first gives the flops, clock buffers and taps
set flavours {R L SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour $flavours { string cat $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]

set cell_gds [lmap flavour $flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]

set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

# The SRAMs have a typical view only, read at every corner
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]

# Liberty of one corner (SS slow, FF fast), standard cells first for the units
proc corner_libs {corner} {
    global platform_dir flavours macro_libs
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        foreach group {AO OA SIMPLE} {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    concat $files $macro_libs
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Cells kept out of the netlist and of every repair
# Flops without a scan twin (DFFHQx4, DFFLQx4) and latches are barred so that every register can take SDFH.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*
}

# Scan flops come in after the floorplan
set synthesis_dont_use {SDF*}

# Delay cells, freed for hold repair alone
# The pattern *xp* above keeps the weak fractional-drive cells out of every repair, and with them the kit's delay
# cells. Hold repair then strings up to seven BUFx2 where one delay cell serves.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_buffer BUFx3_ASAP7_75t_R
