# Before global routing

# Keep the tree's wire values for the estimates after routing
set_wire_rc -clock -layer M5
