# A hand-off SDC with one port delay 20 ps off: the neighbor inputs' hold bound
BEGIN { CONVFMT = "%.4f" }
/^set_input_delay / && / -min / && /nbr_in_data/ && !done {
    for (field = 1; field < NF; field++) {
        if ($field == "-min") {
            $(field + 1) = $(field + 1) - 20
            done = 1
            break
        }
    }
}
{ print }
