# Synthesis: read the RTL as one flat module, so that each flop is named after its register.
#
# Sourced by the ORFS canonicalization step (SYNTH_CANONICALIZE_TCL) right after it has read the
# sources. ORFS reads them with slang's --keep-hierarchy; flattening then leaves every submodule
# port as a second name of the signal behind it, and the flop that drives an output port comes
# out named after the port (u_sync_write_pointer.q for the register g_three.stage3_q, 172 flops
# on the RTL of commit 37dbb35). The rtl check of the sign-off pairs registers by name, and those
# flops found no partner. Read flat, slang gives each register its own hierarchical name and no
# port wires, and the netlist's flops carry the RTL's register names.
#
# The design is cleared and read again through the same ORFS procedure with that one argument
# removed, so that every other option (defines, include folders, black-boxed SRAMs, the cell
# libraries) stays as ORFS sets it.
design -reset
rename yosys orfs_yosys
proc yosys {args} {
    if {[lindex $args 0] eq "read_slang"} {
        set at [lsearch -exact $args --keep-hierarchy]
        if {$at < 0} {
            error "synth_read.tcl: the ORFS read_slang call no longer has --keep-hierarchy"
        }
        set args [lreplace $args $at $at]
    }
    orfs_yosys {*}$args
}
read_design_sources
rename yosys ""
rename orfs_yosys yosys
hierarchy -check -top $::env(DESIGN_NAME)
