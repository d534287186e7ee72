# from kairouan_fbc.lef
# Remove the pin of dfi_cke from the abstract
/^  PIN dfi_cke$/,/^  END dfi_cke$/d
