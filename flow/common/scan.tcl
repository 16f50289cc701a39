# Scan twins of plain flops

# Return the master of the mux-D scan flop that replaces a plain flop of this master, or
# NULL. SDFH and SDFL store the complement of the selected input, as DFFHQN and DFFLQN do,
# so the twin keeps the polarity of QN.
proc scan_twin {master} {
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour]} {
        return NULL
    }
    return [[ord::get_db] findMaster SDF${edge}x${drive}_$flavour]
}
