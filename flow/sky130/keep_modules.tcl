# slang names each instance's module after its path, so the modules are matched by prefix
set lanes [tee -q -s result.string select -list-mod {vpc_lane$*}]
if {[llength $lanes] != 4} {
  error "expected four vpc_lane modules, found [llength $lanes]"
}
setattr -mod -set keep_hierarchy 1 {vpc_lane$*}

# the update engine, registers and crossings keep theirs, so their cells can be found by name
foreach module {vpc_update vpc_regs vpc_cdc} {
  if {[llength [tee -q -s result.string select -list-mod "$module\$*"]] != 1} {
    error "expected one $module module"
  }
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}
