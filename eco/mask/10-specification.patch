--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -182,9 +182,16 @@
 Window, black and fetches
 -------------------------
 
-A color of a pixel is black (0) when its clamped coordinate lies outside the
-source window: ``xs < 0``, ``ys < 0``, ``x0 > SRC_W - 1``, ``y0 > SRC_H - 1``,
-``x0 = SRC_W - 1`` with ``fx != 0``, or ``y0 = SRC_H - 1`` with ``fy != 0``.
+A pixel outside the lens circle, where the upper byte of its ``rho``
+(``rho >> 8``) is above ``RHO_MAX``, is black in all three colors. It fetches
+nothing and sets neither ``ERROR.CLAMP`` nor ``ERROR.SLOT``. The limit is
+taken from the pixel's own frame configuration, like every other field, and
+``RHO_MAX`` at 0xFF masks no pixel. The row bounds do not depend on it.
+
+Inside the circle, a color of a pixel is black (0) when its clamped
+coordinate lies outside the source window: ``xs < 0``, ``ys < 0``,
+``x0 > SRC_W - 1``, ``y0 > SRC_H - 1``, ``x0 = SRC_W - 1`` with ``fx != 0``,
+or ``y0 = SRC_H - 1`` with ``fy != 0``.
 A black color fetches nothing.
 
 Otherwise the color reads the samples ``p00 = S(x0, y0)``,
@@ -274,7 +281,8 @@
 at most one beat after it, and then waits (with ``s_axis_tready`` low) until
 output frame ``N`` has left the generator. Every slot of the coordinate
 pipeline carries its frame's configuration select, so pixels of two frames
-never mix coefficients.
+never mix coefficients or mask limits, even in the rows of frame ``N`` that
+leave after frame ``N + 1`` has started.
 
 The output frame is ``OUT_W`` x ``OUT_H`` pixels. ``m_axis_tuser`` marks its
 first pixel and ``m_axis_tlast`` the last pixel of each row. A frame whose
@@ -414,6 +422,12 @@
      - read
      - [15:0] output frames completed (last pixel transferred)
      - 0
+   * - 0x088
+     - ``RHO_MAX``
+     - staged
+     - [7:0] largest upper byte of ``rho`` that is not masked, [31:8]
+       reserved (read as 0)
+     - 0xFF
 
 Staged registers read back their fields as written and other bits as 0. A
 commit is requested by writing 1 to ``COMMIT``. The request is made at the end
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -155,9 +155,10 @@
 ``OUT_W`` pixels in raster order, ``m_axis_tuser`` on its first pixel and
 ``m_axis_tlast`` on the last pixel of each row. ``m_axis_tvalid`` is never
 dropped without a transfer, and the data are held while ``m_axis_tready`` is
-0. With ``m_axis_tready`` held at 1 and the colors sharing words, the block
-delivers at least 0.99 pixel per cycle within a row. Between rows it spends a
-few cycles on the next row's probes.
+0. A pixel outside the lens circle that ``RHO_MAX`` sets is sent as 0, in
+its place in the raster. With ``m_axis_tready`` held at 1 and the colors
+sharing words, the block delivers at least 0.99 pixel per cycle within a row.
+Between rows it spends a few cycles on the next row's probes.
 
 
 Register port
@@ -217,8 +218,9 @@
        after the reset is asserted, and no APB transfer completes after
        that. The streams carry on with the configuration in use. A commit
        that ``clk`` has not yet taken is withdrawn, and the staging registers
-       return to 0 two ``pclk`` cycles later, so a frame start that still
-       takes the withdrawn commit takes its staged values whole.
+       return to their reset values (0, and 0xFF for ``RHO_MAX``) two
+       ``pclk`` cycles later, so a frame start that still takes the
+       withdrawn commit takes its staged values whole.
    * - A frame start in mid-frame
      - The frame ends. Rows not yet received are never written, and output
        pixels that need them are black (``ERROR.SLOT``, ``ERROR.MID_FRAME``).
