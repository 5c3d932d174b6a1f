source constraints/spu_top_shift.sdc

# test enables held on the gates themselves, which no don't care can lift,
# so every gated clock starts at its gate with no latency
set enables {}
foreach gate [get_cells -of_objects [get_pins {*/GCLK u_slice*/*/GCLK}]] {
  lappend enables [get_full_name $gate]/SE
}
set_case_analysis 1 [get_pins $enables]
