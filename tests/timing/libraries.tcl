# standard cells of every threshold voltage at one corner, then the macros, whose typical views
# serve both corners; the first library read sets the time unit
# The releases are those that the flow reads. The kit also holds a later SIMPLE RVT FF library,
# which the flow does not use.
proc read_corner_libraries {platform corner} {
    set tag [dict get {slow SS fast FF} $corner]
    set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
    set libraries {}
    foreach flavour {LVT RVT SLVT} {
        dict for {group release} $releases {
            lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
        lappend libraries $platform/lib/NLDM/$macro.lib
    }
    foreach library $libraries {
        if {![file exists $library]} {
            error "missing library $library"
        }
        read_liberty $library
    }
}

proc require_file {path} {
    if {![file exists $path]} {
        error "missing file $path"
    }
    return $path
}
