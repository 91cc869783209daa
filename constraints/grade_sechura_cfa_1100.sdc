# SPEED GRADE
# Pixel clock period of the 1.1 GHz grade, in ps. The functional clock and
# every crossing bound of one pixel period take it.
set pixel_period 909
