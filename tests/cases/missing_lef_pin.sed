# Delete the pin of rec_tready from the abstract
/^  PIN rec_tready$/,/^  END rec_tready$/d
