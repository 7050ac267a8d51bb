# slang names each instance's module after its path, so the lanes are matched by prefix
set lanes [tee -q -s result.string select -list-mod {vpc_lane$*}]
if {[llength $lanes] != 4} {
  error "expected four vpc_lane modules, found [llength $lanes]"
}
setattr -mod -set keep_hierarchy 1 {vpc_lane$*}
