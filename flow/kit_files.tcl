# Kit files of one kind, for make

source [file join [file dirname [info script]] settings platform.tcl]

switch [lindex $argv 0] {
    slow { puts [join [corner_libs SS]] }
    fast { puts [join [corner_libs FF]] }
    lef { puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs]] }
    gds { puts [join $cell_gds] }
    default { error "ask for slow, fast, lef or gds" }
}
