# the revision field's tie pairs under REVISION_TIES, by bit: each bit holds a
# tie-high cell u_high and a tie-low cell u_low under g_bit[i]
proc revision_pairs {block} {
  set base [string map {. \\.} $::env(REVISION_TIES)]
  set pattern "^${base}\\.g_bit\\\\?\\\[(\\d+)\\\\?\\\]\\.u_(high|low)\$"
  set pairs {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> bit side]} continue
    if {[dict exists $pairs $bit $side]} { error "revision bit $bit has two $side cells" }
    dict set pairs $bit $side $inst
  }
  dict for {bit cells} $pairs {
    if {[dict size $cells] != 2} { error "revision bit $bit has only its [dict keys $cells] cell" }
  }
  return $pairs
}

# whether a bit's two cells stand side by side in one row
proc revision_pair_abuts {high low} {
  set a [$high getBBox]
  set b [$low getBBox]
  expr {[$a yMin] == [$b yMin] && ([$a xMax] == [$b xMin] || [$b xMax] == [$a xMin])}
}
