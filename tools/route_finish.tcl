# the layout tool's own pass over the markers that detailed routing left
set left [finish_route]
utl::info FLW 913 "Markers left after the finishing pass: $left."
