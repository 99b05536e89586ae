# Bad placed database: a synchroniser's stages swapped in the chain

read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc si_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Find a first stage F whose scan successor is its second stage G
set first ""
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)u_[^.]*sync[^.]*\.first_stage} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set first $inst
    break
  }
}
if {$first eq ""} {
  error "check_sync_order: no synchroniser first stage in $::env(CASE_IN)"
}
set second [lindex [si_loads [[$first findITerm QN] getNet]] 0]
if {$second eq ""} {
  error "check_sync_order: [$first getName] drives no SI directly"
}
set after_second [si_loads [[$second findITerm QN] getNet]]

# Rewire P -> F -> G -> H as P -> G -> F -> H
set into_first [[$first findITerm SI] getNet]
set first_qn [[$first findITerm QN] getNet]
set second_qn [[$second findITerm QN] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$second findITerm SI] connect $into_first
[$first findITerm SI] connect $second_qn
foreach inst $after_second {
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $first_qn
}
if {[llength $after_second] == 0} {
  foreach bterm [$second_qn getBTerms] {
    $bterm disconnect
    $bterm connect $first_qn
  }
}
puts "check_sync_order: [$second getName] now shifts into [$first getName]"

write_db $::env(CASE_OUT)
