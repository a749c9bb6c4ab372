0,/apb_pslverr <= 1'b0;/{/apb_pslverr <= 1'b0;/d}
