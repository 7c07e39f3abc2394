# The write response valid loses its reset and starts unknown.
/^ *csr_bvalid *<= *1'b0;/d
