# A LEAF OF THE TREE CUT FROM ITS DRIVER
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    break
  }
}
