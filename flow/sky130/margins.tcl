# margins of the routed base for a metal-only change (plan, "Margins for a metal-only change"), held on the
# sign-off's extraction of the final database
set ::margin_slew_ns 1.2
set ::margin_cap_scale 0.8
set ::margin_setup_ns 0.6
set ::margin_hold_ns 0.05
