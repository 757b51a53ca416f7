# the layout tool's own pass over the markers that the ECO's routing left
set ::eco_markers [finish_route]
