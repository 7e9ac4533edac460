# Routing tracks of the top, with every third M7 track kept for the chip

# The chip routes over the block on a third of the M7 tracks, evenly spread.
# The top's M7 tracks are two interleaved sets at three times the pitch, so
# tracks 0 and 1 of every three are the block's and track 2 (0.144 um past
# each 0.192 um step) is left out of the grid.
make_tracks M7 -x_offset 0.016 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.080 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064

# the platform's tracks below M7
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

