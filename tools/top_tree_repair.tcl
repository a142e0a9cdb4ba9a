# Hook of the top's clock tree step (POST_CTS_TCL sources it): laypnr's repair_clock_tree
# evens out the register trees that the tree builder left, within 60 ps of skew.
repair_clock_tree -max_skew 60
