# After detailed routing

# Mend the markers that the router's last round left
# The router can end a clean route with a marker or two that its rounds did not close.
set left [finish_route]
puts "route: $left router markers left after finish_route"
if {$left > 0} {
  puts "route: the layout is not clean, see the markers in the database"
}
