# each plain flop becomes its scan twin with the same clock, data and QN output, which keeps
# the polarity of the logic
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^(\w+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base flavour]} continue
  if {![dict exists $scan_flop_map $base]} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster "[dict get $scan_flop_map $base]_$flavour"] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable

  # until the chains are stitched, the scan input hangs on scan_en, which is constant in each mode
  [$twin findITerm SI] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr replaced
}
puts "scan: $replaced flops replaced"
