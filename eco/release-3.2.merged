# Registers that release 3.2's synthesis keeps under another name of a merged group
# The sixteen banks' write_mark registers are equal and merged into one. Release 3.0 kept bank 1's
# name and release 3.2 keeps bank 0's.
g_bank[0].u_bank.write_mark$_SDFF_PP0_ g_bank[1].u_bank.write_mark$_SDFF_PP0_
