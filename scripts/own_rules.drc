# Rules of the kit that the flow's KLayout deck does not report, as the
# ASAP7 design rule manual gives them:
#
# Spacing at short edges, M1 to M3 (M1-M3 design rules). The deck's M1 to M3
# spacing rules keep only markers whose two edges fall in one length class,
# so a gap between edges of two classes never gives a marker.
#   S.2  25 nm between an edge of at most 36 nm (a tip) and one of more
#        than 36 nm (a side)
#   S.5  31 nm between an edge of 24 nm to 36 nm and one of less than 24 nm
# Gaps are measured between edges that face each other (projection); the
# corner-to-corner rule S.6 is the deck's.
#
# Width across the routing direction, M4 to M7 (M4-M5 and M6-M7 design
# rules). The deck tests only shapes less than 0.48 um (M4, M5) or 0.64 um
# (M6, M7) long.
#   W.3  no even multiple of the layer's minimum width, up to the largest
#        width (W.2)
#
#   klayout -b -rd input=GDS -rd report=LYRDB -r scripts/own_rules.drc

source($input)
report("Kit rules that the flow's deck does not report", $report)
deep
threads(4)

[[19, "M1"], [20, "M2"], [30, "M3"]].each do |number, name|
  edges = input(number, 0).edges
  tips = edges.with_length(0, 36.nm + 1.dbu)
  sides = edges.with_length(36.nm + 1.dbu, nil)
  wide_tips = edges.with_length(24.nm, 36.nm + 1.dbu)
  narrow_tips = edges.with_length(0, 24.nm)
  tips.separation(sides, 25.nm, projection).output("#{name}.S.2",
    "#{name}.S.2: 25 nm between a tip of at most 36 nm and a side of more than 36 nm")
  wide_tips.separation(narrow_tips, 31.nm, projection).output("#{name}.S.5",
    "#{name}.S.5: 31 nm between a tip of 24 nm to 36 nm and one of less than 24 nm")
end

# Layer, name, minimum width in nm, and the angle of the edges across which
# the width is taken: 0 for the horizontal layers M4 and M6, 90 for M5, M7
[[40, "M4", 24, 0], [50, "M5", 24, 90], [60, "M6", 32, 0], [70, "M7", 32, 90]].each do |number, name, minimum, angle|
  widths = input(number, 0).width((20 * minimum + 1).nm, projection).with_angle(angle)
  even = (1..10).map { |multiple| widths.with_distance((2 * multiple * minimum).nm) }.inject(:+)
  even.output("#{name}.W.3", "#{name}.W.3: width across the routing direction an even multiple of #{minimum} nm")
end
