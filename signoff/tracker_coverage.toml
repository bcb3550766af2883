# Coverage exclusions of the tracker top, each with its reason

[[coverage.exclude]]
module = "header_extractor"
text = ["default: begin"]
reason = "the cursor mode is a two-bit code with three states (HUNT, WALK, PACKET); every assignment to it names one of them, so no input leads to the fourth code"

[[coverage.exclude]]
module = "config_regs"
text = ["default: begin"]
reason = "the sequencer state is a three-bit code with five states; every assignment to it names one of them, so no input leads to codes 5 to 7"
