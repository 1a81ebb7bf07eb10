# fmd revision B: port budgets. The output stream and the front end change;
# the rest are revision A's, which the locked limits give as well.

# functional mode, revision B
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_pct = [0, 52]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["out_valid", "out_data*"]
modes = ["func"]
output_pct = [0, 52]

# functional mode, as in revision A
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
