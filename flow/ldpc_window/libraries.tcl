# Liberty by corner

# Return the cell libraries of one corner (SS, TT or FF) for every threshold flavour. Only
# the first release of each cell group is kept, as sign-off does, since SIMPLE RVT also ships
# a later fast file whose tables differ.
proc corner_liberty {corner} {
    set kept {}
    foreach vt $::env(VT) {
        foreach file [lsort [glob $::liberty_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*]] {
            set group [regsub {_nldm_[0-9]+.*$} [file tail $file] ""]
            if {![dict exists $kept $group]} { dict set kept $group $file }
        }
    }
    dict values $kept
}
