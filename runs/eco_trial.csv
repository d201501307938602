kind,master,count
tie_high,TIEHIx1_ASAP7_75t_R,1
