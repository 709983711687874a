# Metal spacing on M1, M2 and M3 by edge length (KLayout DRC script)
#
# The kit's design rule manual (Table 3.12.1, M1-M3 design rules; the rules
# hold for M2 and M3 as for M1) sets the least spacing between two edges of
# a layer by the lengths of the two edges:
#
#   S.1  both edges > 36 nm                                  18 nm (side to side)
#   S.2  one edge <= 36 nm, the other > 36 nm                25 nm (tip to side)
#   S.3  both edges >= 24 nm and <= 36 nm                    27 nm (tip to tip)
#   S.4  both edges < 24 nm                                  31 nm (tip to tip)
#   S.5  one edge >= 24 nm and <= 36 nm, the other < 24 nm   31 nm (tip to tip)
#   S.6  corner to corner                                    20 nm
#
# Each class of edges is measured against the classes it meets, over the
# whole layout (no windows), so that a gap is found whatever the edges next
# to it are. S.1 to S.5 measure facing edges whose projections overlap
# (projection metric); S.6 measures the pairs with no overlap at all
# (Euclidean metric, zero projected length). Markers are written flat, in
# the top cell's coordinates, one for each placed copy of a cell.
#
# Five of these classes are broken by the flow's own example block (gcd,
# built with the stock flow, 138 places) and by the kit's own parts of every
# layout: M1.S.2, M1.S.4, M1.S.5 and M1.S.6 where a V1 via's M1 landing juts
# 1 nm beside or 10 nm beyond a cell's pin, and M3.S.2 where the 34 nm end
# of the power grid's V2/V3 pad faces a wire 21 nm away (the technology
# LEF's end-of-line rule starts below 25 nm, the manual's S.2 at 36 nm).
# Sign-off runs this script as an own deck (decks.own) with no variables:
# it then writes the classes that stock blocks keep, as sign-off judges the
# kit's own deck. With -rd classes=all it writes every class;
# make check-metal-spacing (scripts/metal_spacing.py) does so and judges
# them all.
#
#   klayout -b -r scripts/metal_spacing.drc -rd input=X.gds -rd report=X.lyrdb
#           [-rd top_cell=NAME] [-rd threads=N] [-rd layers=M1,M2,M3]
#           [-rd classes=all]

if !$input || !$report
  raise "metal_spacing.drc: give -rd input=GDS and -rd report=LYRDB"
end
if $top_cell && $top_cell != ""
  source($input, $top_cell)
else
  source($input)
end
# a relative report path is taken from the working directory (report() alone
# takes it from the layout's directory)
report("Metal spacing M1-M3 by edge length", File.expand_path($report))

deep
threads(($threads || "4").to_i)
verbose(false)

# GDS layer numbers of the kit's layer map
numbers = { "M1" => 19, "M2" => 20, "M3" => 30 }
names = ($layers || "M1,M2,M3").split(",")
names.each do |name|
  numbers.key?(name) || raise("metal_spacing.drc: no layer #{name}")
end

stock = %w[M1.S.2 M1.S.4 M1.S.5 M1.S.6 M3.S.2]
classes = $classes || "kept"
["kept", "all"].include?(classes) || raise("metal_spacing.drc: classes is kept or all, not #{classes}")
wanted = lambda { |rule| classes == "all" || !stock.include?(rule) }

names.each do |name|
  metal = input(numbers[name], 0).merged
  edges = metal.edges
  # lengths are whole database units, so "> 36 nm" is ">= 36 nm + 1 dbu"
  long = edges.with_length(36.nm + dbu, nil)
  short = edges.with_length(nil, 36.nm + dbu)
  middle = edges.with_length(24.nm, 36.nm + dbu)
  tiny = edges.with_length(nil, 24.nm)

  if wanted.call("#{name}.S.floor")
    edges.space(18.nm, projection).flatten.output("#{name}.S.floor",
      "#{name}.S.floor: spacing between two edges of any length below 18 nm, below every rule of S.1 to S.5")
  end
  if wanted.call("#{name}.S.1")
    long.space(18.nm, projection).flatten.output("#{name}.S.1",
      "#{name}.S.1: spacing between two edges > 36 nm below 18 nm")
  end
  if wanted.call("#{name}.S.2")
    short.separation(long, 25.nm, projection).flatten.output("#{name}.S.2",
      "#{name}.S.2: spacing between an edge <= 36 nm and an edge > 36 nm below 25 nm")
  end
  if wanted.call("#{name}.S.3")
    middle.space(27.nm, projection).flatten.output("#{name}.S.3",
      "#{name}.S.3: spacing between two edges of 24 to 36 nm below 27 nm")
  end
  if wanted.call("#{name}.S.4")
    tiny.space(31.nm, projection).flatten.output("#{name}.S.4",
      "#{name}.S.4: spacing between two edges < 24 nm below 31 nm")
  end
  if wanted.call("#{name}.S.5")
    middle.separation(tiny, 31.nm, projection).flatten.output("#{name}.S.5",
      "#{name}.S.5: spacing between an edge of 24 to 36 nm and an edge < 24 nm below 31 nm")
  end
  if wanted.call("#{name}.S.6")
    metal.space(20.nm, euclidian, projection_limits(nil, dbu)).flatten.output("#{name}.S.6",
      "#{name}.S.6: corner-to-corner spacing below 20 nm")
  end
end
