# spare cell pins that this metal revision uses, one INSTANCE/PIN a line (e.g. spare_012_nand2_0/A)
# metal revision 1 uses no spare cell
