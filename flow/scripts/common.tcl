# Views and parasitics shared by every OpenROAD stage
set platform $::env(PLATFORM)
source $platform/platform.tcl

# physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# timing views, slow and fast
define_corners slow fast
foreach lib $libs_slow {
    read_liberty -corner slow $lib
}
foreach lib $libs_fast {
    read_liberty -corner fast $lib
}

# Cells kept out of repair as in synthesis. DFFHQx4 has no scan twin, and
# the fractional sizes crowd the M1 pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*}

# Cell and wire settings that OpenROAD takes only once a design is linked.
# Every stage calls this right after link_design or read_db.
proc design_settings {} {
    set_dont_use $::dont_use_cells

    # kit correlation, with clock nets on M5
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5

    # The kit gives M8 and M9 no resistance, which stops the drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
