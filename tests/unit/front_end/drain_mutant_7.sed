# start inverted for the full-credit flag alone
/if (start) begin/,/end else begin/s/credit_full <= 1'b1;/credit_full <= count_next[4];/
t
s/credit_full <= count_next\[4\];/credit_full <= 1'b1;/
