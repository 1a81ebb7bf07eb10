# No placement rows under the macros or within their 10 um keep-out.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0
