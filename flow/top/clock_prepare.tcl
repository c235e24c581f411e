# Tiles and SRAMs off the clock before the tree builder sees it
# The builder would put them on one macro tree with the strip's registers. The tiles get
# their own H-tree and each SRAM a leaf driver on the register tree afterwards (clock.tcl).

set detached 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {qrd_tile fakeram_256x64 fakeram7_128x64}} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
    incr detached
  }
}
utl::info FLW 920 "Took $detached tile and SRAM clock pins off the clock."
