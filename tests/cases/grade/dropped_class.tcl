# ===========================================================================
# dropped_class.tcl : path class table without the clk to clk class
# ===========================================================================

# Bad case for the class accounting: the clk register paths that no named
# class takes are left without a class, failing ones among them.
set kept {}
foreach {class label test} $classes {
  if {$class ne "core"} {
    lappend kept $class $label $test
  }
}
set classes $kept
