# COUPLING TERM
# laypnr's sign-off aim with nothing but its coupling term. -coupling 2 is
# the factor that its help gives for neighbours as sign-off finds them. The
# fitted terms, the virtual clocks that follow the tree and the growth of
# port delays are set apart, and the other factors stay neutral, so that
# only switching neighbours move the figures.
proc neighbours {state} {
  if {$state eq "on"} {
    set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0
    set_signoff_parts -follow_tree 0 -port_growth 0 -fitted_terms 0 -crosstalk_terms 1
  } else {
    set_signoff_aim -off
  }
}
