# ----------------------------------------------------------------------
# tracks.tcl : routing tracks with the reserved tracks left out
# ----------------------------------------------------------------------

# ======================================================================
# Lower layers
# ======================================================================
# Offsets and pitches follow the kit's technology LEF
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# M2 has seven tracks in each 0.27 um row, so each is a grid of its own
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}

# ======================================================================
# Reserved layers
# ======================================================================
# Every fourth track of M6 (horizontal) and M7 (vertical) is the chip's.
# The block's grid holds only the other three, each as a grid of its own
# at four times the pitch.
set reserved_every $env(RESERVED_EVERY)
set reserved_phase $env(RESERVED_PHASE)

set track_pitch  0.064
set track_offset 0.016
set wide_pitch   [expr {$track_pitch * $reserved_every}]

for {set track 0} {$track < $reserved_every} {incr track} {
    if {$track == $reserved_phase} {
        continue
    }
    set offset [expr {$track_offset + $track * $track_pitch}]
    make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $offset -y_pitch $wide_pitch
    make_tracks M7 -x_offset $offset -x_pitch $wide_pitch -y_offset $track_offset -y_pitch $track_pitch
}
