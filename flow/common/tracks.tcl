# Routing tracks

source $platform/openRoad/make_tracks.tcl
