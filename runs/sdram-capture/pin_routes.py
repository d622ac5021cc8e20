# Routed delay from each fabric register to the pins it drives
rows = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.cell.type != "TRELLIS_FF":
        continue
    for user in net.users:
        if user.cell is not None and user.cell.type == "TRELLIS_IO":
            rows.append((name, user.cell.name, user.port, ctx.getNetinfoRouteDelay(net, user)))
with open("pin_routes.txt", "w") as out:
    for row in sorted(rows):
        out.write("%s %s %s %d\n" % row)
