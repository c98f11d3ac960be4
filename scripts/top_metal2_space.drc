# TopMetal2 space beside a wide line, the kit's rule TM2.bR (IHP SG13G2 design rules, section 5.25): two TopMetal2
# edges that face each other over a parallel run of more than 50.0 um stand at least 5.0 um apart when one of them
# bounds a part of a line wider than 5.0 um. Not checked within IND regions, as the rule says.
# The check is made on edges: the wide parts are the merged TopMetal2 sized in by 2.5 um and out again, and each
# stretch of boundary that they share with the metal is held against every edge of the metal, with the projection
# metric. The kit's deck runs its TM2.bR as a separation between the metal and its own wide part, which finds
# nothing between two lines that both lie in both layers; this check is written so that it does.
# usage: klayout -b -r scripts/top_metal2_space.drc -rd input=GDS -rd top=CELL -rd report=FILE.lyrdb
source($input, $top)
report("TopMetal2 space beside a wide line (TM2.bR)", $report)
flat

metal = input(134, 0).merged.not(input(27, 0))
wide = metal.sized(-2.5.um).sized(2.5.um)
wide_edges = metal.edges & wide.edges
pairs = wide_edges.separation(metal.edges, 5.0.um, projection, projection_limits(50.001.um, nil))
places = pairs.polygons.merged
places.output("TM2.bR", "Min. 5.0 um space beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50.0 um")

puts "TopMetal2 polygons: #{metal.count}"
puts "TopMetal2 wide parts: #{wide.count}"
places.each do |place|
  box = place.bbox
  puts format("TM2.bR place: centre (%.2f, %.2f) um, box (%.2f, %.2f) (%.2f, %.2f) um", box.center.x, box.center.y,
              box.left, box.bottom, box.right, box.top)
end
puts "TM2.bR places: #{places.count}"
