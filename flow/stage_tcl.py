# ------------------------------------------------------------------
# stage_tcl.py
# Tcl commands from the flow's Python stages, with their errors
# ------------------------------------------------------------------

# Design.evalTclString returns a Tcl error's message as its result and
# raises nothing, so a failed command (run 45's scan stitch: DPL-0033 from
# check_placement) would pass unseen. Each command runs under catch, and an
# error stops the stage.
def run_tcl(design, command, fail):
    design.evalTclString(f"set ::stage_status [catch {{{command}}} ::stage_message]")
    message = design.evalTclString("set ::stage_message")
    if design.evalTclString("set ::stage_status") != "0":
        fail(f"{command.split()[0]} failed: {message}")
    return message
