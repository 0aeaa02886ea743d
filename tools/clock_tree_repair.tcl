# Evens out the tree builder's trees below the H-tree taps (laypnr)
repair_clock_tree -max_skew 0.4 -judge_by skew -rounds 4
