# The register file counts a unit in the active bank of its unit_enter cycle, and that cycle holds back no commit
s/enter_bank\[b\] = unit_enter && entered_bank == 1'(b);/enter_bank[b] = unit_enter \&\& active_bank == 1'(b);/
s/inactive_free = use_count\[~active_bank\] == 4'd0 && !enter_bank\[~active_bank\];/inactive_free = use_count[~active_bank] == 4'd0;/
