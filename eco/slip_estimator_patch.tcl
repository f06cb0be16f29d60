# Slip estimator: a missing pilot counts as one ambiguous step
# Gate-level patch of the base layout, made of spare cells. The base gives the
# ambiguity count register the next value D (0 in reset and at a valid pilot,
# min(15, M + a) at any other vector, M between vectors). The patch puts
# min(15, D + 1) on the register's D pin when a vector without a valid pilot
# has a missing one, which is the RTL's rule:
#
#   step  = missing & !valid & real_token[13] & local_rst_n
#   y     = step & (D != 15) ? D + 1 : D
#
# Valid and missing pilots exclude each other in the pilot check, but both are
# registers of their own, so the valid term keeps the patch equal to the RTL
# in every state and not only in the reachable ones.

# Registers whose D pin takes the patch's output, with the patch's names for
# the base value and the new one. The base drives each D pin with an AO32
# whose A1 input is the next count min(15, M + a) that a vector without a
# valid pilot loads, and whose A2 and A3 inputs are that load's enable, so D
# equals A1 whenever the patch adds a step. The patch forms the increment's
# carries from A1, which arrives early, and only the last gate of each bit
# waits for D, which comes late from the valid pilot's route across the die.
set patch_registers {
    {u_slip_estimator.ambiguity[0]$_DFFE_PP_ x0 y0 {A1 n0}}
    {u_slip_estimator.ambiguity[1]$_DFFE_PP_ x1 y1 {A1 n1}}
    {u_slip_estimator.ambiguity[2]$_DFFE_PP_ x2 y2 {A1 n2}}
    {u_slip_estimator.ambiguity[3]$_DFFE_PP_ x3 y3 {A1 n3}}
}

# Inputs, each the output of a register taken where the base already routes it
# (1: the register's value, 0: its inverse). The valid pilot is taken in its
# true polarity: the base carries that to the slip estimator through buffers,
# while its inverse ends 200 um away at the pilot check, and a first patch
# that joined it there put 0.46 ns of slew on the spare's pin at SS.
set patch_inputs {
    missing_n {u_pilot_check.missing_pilot$_DFF_P_ 0}
    valid     {u_pilot_check.valid_pilot$_DFF_P_ 1}
    token_n   {u_slip_estimator.real_token[13]$_DFF_P_ 0}
    reset     {u_slip_estimator.local_rst_n$_DFF_P_ 0}
}

# Gates: spare cell type, input pins with their signals, output signal
# The gates are listed, and take their spares, from the last gate of each
# bit back to the enable, which arrives earlier.
set patch_gates {
    {XOR2x1  {A x3 B carry3}          y3}
    {XOR2x1  {A x2 B carry2}          y2}
    {XOR2x1  {A x1 B carry1}          y1}
    {XOR2x1  {A x0 B carry0}          y0}
    {NAND2x1 {A n0 B n1}              low_n}
    {NAND2x1 {A n2 B n3}              high_n}
    {NOR2x1  {A low_n B high_n}       full}
    {NOR2x1  {A step_n B full}        carry0}
    {AND2x2  {A n0 B n1}              low}
    {AND2x2  {A low B n2}             lower}
    {AND2x2  {A lower B carry0}       carry3}
    {AND2x2  {A low B carry0}         carry2}
    {AND2x2  {A n0 B carry0}          carry1}
    {NAND2x1 {A pilot_missing B vector_open} step_n}
    {NOR2x1  {A valid B token_n}      vector_open}
    {NOR2x1  {A missing_n B reset}    pilot_missing}
}
