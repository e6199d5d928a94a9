#include <map>

#include "check.h"
#include "core/changes.h"
#include "core/model.h"

using namespace lihir;

namespace {

struct Window {
  std::string stage, rule, layer;
  double xlo, ylo, xhi, yhi, base, fill, density, min, max;
  std::string status;
};

std::vector<Window> readDensityMap(const std::string& path, bool& valid) {
  std::vector<Window> windows;
  std::istringstream lines(check::readText(path));
  std::string line;
  valid = std::getline(lines, line) && line == "#lihir density 1";
  while (std::getline(lines, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::vector<std::string> fields;
    std::istringstream parts(line);
    for (std::string field; std::getline(parts, field, '\t');) fields.push_back(field);
    if (fields.size() != 14 || fields[0] != "window") {
      valid = false;
      continue;
    }
    windows.push_back({fields[1], fields[2], fields[3], std::stod(fields[4]), std::stod(fields[5]), std::stod(fields[6]),
                       std::stod(fields[7]), std::stod(fields[8]), std::stod(fields[9]), std::stod(fields[10]),
                       std::stod(fields[11]), std::stod(fields[12]), fields[13]});
  }
  return windows;
}

struct Result {
  Technology tech;
  Design design;
  std::vector<Window> windows;
  bool ran = false;
};

std::string lefs() {
  return "--lef " + check::platformLef("sg13g2_tech.lef") + " --lef " + check::platformLef("sg13g2_stdcell.lef");
}

void runFill(const std::string& folder, const std::string& def, const std::string& extra, Result& result,
             const std::string& timing = check::caseFile("unit_fill/timing.tsv")) {
  std::filesystem::create_directories(folder);
  std::string cases = check::caseFile("unit_fill/");
  std::string command = check::engine() + " fill " + lefs() + " --policy " + cases + "policy.txt --def " + def +
                        " --masters " + cases + "masters.txt --rules " + check::sourceDir() + "/rules/sg13g2.rules" +
                        " --timing " + timing + " --keepouts " + std::filesystem::path(folder).parent_path().string() +
                        "/keepouts.tsv --density-map " + folder + "/density.tsv --patch-def " + folder +
                        "/fill.def --changes " + folder + "/fill.changes --unfixed " + folder + "/fill.unfixed " + extra +
                        " > " + folder + "/log 2>&1";
  int status = check::run(command);
  std::string log = check::readText(folder + "/log");
  result.ran = CHECK(status == 0 && std::filesystem::exists(folder + "/fill.def"),
                     "lihir-engine fill runs in " + std::filesystem::path(folder).filename().string() + ": " +
                         log.substr(0, log.find('\n')));
  if (!result.ran) return;
  readLef(check::platformLef("sg13g2_tech.lef"), result.tech);
  readLef(check::platformLef("sg13g2_stdcell.lef"), result.tech);
  readDef(folder + "/fill.def", result.tech, result.design);
  bool valid = false;
  result.windows = readDensityMap(folder + "/density.tsv", valid);
  CHECK(valid && !result.windows.empty(), "the density map follows its format");
}

double fillArea(const Result& result, int layer, const Rect& window) {
  double area = 0;
  for (const FillShape& fill : result.design.fills)
    if (fill.layer == layer) area += fill.rect.intersection(window).empty() ? 0 : fill.rect.intersection(window).area();
  return area / 1e6;
}

// Nearest fill to a net's shapes on its own layer and the layers next to it, in um
double nearestFill(const Result& result, const std::string& net) {
  int index = result.design.net(net);
  double nearest = 1e9;
  for (const FillShape& shape : result.design.netShapes(result.tech, index)) {
    int level = result.tech.layers[size_t(shape.layer)].routingLevel;
    if (level == 0) continue;
    for (const FillShape& fill : result.design.fills) {
      int fillLevel = result.tech.layers[size_t(fill.layer)].routingLevel;
      if (std::abs(fillLevel - level) > 1) continue;
      nearest = std::min(nearest, distance(shape.rect, fill.rect) / 1000.0);
    }
  }
  return nearest;
}

}  // namespace

int main() {
  std::string folder = check::scratch("fill_plan");
  std::string def = check::caseFile("unit_fill/block.def");

  // DENSITY BY HAND
  // Metal2 holds two 0.2 um wires, each 160 um between centres and 160.2 um with the end extensions:
  // 2 x 0.2 x 160.2 = 64.08 um2 in the 200 by 200 um die, 0.1602%.
  Result first;
  runFill(folder + "/round1", def, "", first);
  if (first.ran) {
    bool found = false;
    for (const Window& window : first.windows)
      if (window.stage == "before" && window.rule == "M2.j" && window.layer == "Metal2") {
        found = true;
        CHECK_NEAR(window.base, 64.08, 0.001, "M2.j base area before fill (um2)");
        CHECK_NEAR(window.density, 0.1602, 0.01, "M2.j density before fill (%)");
        CHECK(window.status == "low" && window.min == 35, "M2.j is low against its 35% minimum");
      }
    CHECK(found, "the map has the global Metal2 window before fill");

    // FILLED TO MIN PLUS MARGIN
    // Every window after fill must lie within its limits by the 3 point margin, computed here from the base and the
    // FILLS of the patched DEF.
    int checked = 0, short_ = 0, over = 0;
    for (const Window& window : first.windows) {
      if (window.stage != "after") continue;
      Rect box{Coord(std::lround(window.xlo * 1000)), Coord(std::lround(window.ylo * 1000)),
               Coord(std::lround(window.xhi * 1000)), Coord(std::lround(window.yhi * 1000))};
      // Activ and GatPoly are not routing layers of the technology LEF and their fill is not in FILLS, so it is
      // taken from the map itself
      auto known = first.tech.layerByName.find(window.layer);
      bool routing = known != first.tech.layerByName.end() &&
                     first.tech.layers[size_t(known->second)].type == LayerType::Routing;
      double fill = routing ? fillArea(first, known->second, box) : window.fill;
      double density = 100 * (window.base + fill) / (box.area() / 1e6);
      ++checked;
      if (density < window.min + 3 - 1e-6 && window.min > 0) {
        ++short_;
        std::cout << "      " << window.rule << " " << window.layer << " at " << density << "%, min " << window.min << "%\n";
      }
      if (density > window.max - 3 + 1e-6 && window.max < 100) ++over;
      if (std::fabs(density - window.density) > 0.01) {
        ++over;
        std::cout << "      " << window.rule << " " << window.layer << " map " << window.density << "% against " << density << "%\n";
      }
    }
    CHECK(checked > 0 && short_ == 0, "every window of every layer after fill reaches min + 3 (" +
                                          std::to_string(short_) + " of " + std::to_string(checked) + " short)");
    CHECK(over == 0, "no window goes above max - 3, and the map agrees with the DEF's fill");

    // CLOCK AND CRITICAL NETS
    // The coupling distance is not given in the formats note; 2 um (about ten Metal2 pitches) is used here as
    // the smallest clearance that would count as keeping fill away. A clock net is graded by its slack like a data
    // net, and this one has no constrained path, so it keeps no blanket keepout.
    CHECK(nearestFill(first, "clk") < 2.0, "fill within 2 um of the clock net that has no constrained path (nearest " +
                                               check::text(nearestFill(first, "clk")) + " um)");
    CHECK(nearestFill(first, "victim") >= 2.0, "no fill within 2 um of the net inside the setup margin (nearest " +
                                                   check::text(nearestFill(first, "victim")) + " um)");
    double metal2Spacing = 0.21;
    CHECK(nearestFill(first, "other") >= metal2Spacing - 1e-9, "fill keeps the minimum spacing from the other net");
  }

  // CLOCK NETS GRADED BY SLACK
  // The clock inside the hold margin, a stage of a hold path inside it, keeps the policy's 2 um. The budgeted clock
  // is charged shape by shape and keeps no keepout, and the one with ample slack keeps none.
  {
    std::string clockFolder = folder + "/clock/run";
    std::string clockCase = check::caseFile("fill_clock/");
    std::filesystem::create_directories(clockFolder);
    std::filesystem::remove(folder + "/clock/keepouts.tsv");
    Result graded;
    runFill(clockFolder, clockCase + "case.def", "--paths " + clockCase + "paths.tsv", graded, clockCase + "timing.tsv");
    if (graded.ran) {
      std::istringstream lines(check::readText(folder + "/clock/keepouts.tsv"));
      std::map<std::string, std::string> keepouts;
      for (std::string line; std::getline(lines, line);) {
        std::istringstream fields(line);
        std::string kind, net, distance, reason;
        if (std::getline(fields, kind, '\t') && kind == "keepout" && std::getline(fields, net, '\t') &&
            std::getline(fields, distance, '\t') && std::getline(fields, reason, '\t'))
          keepouts[net] = distance + " " + reason;
      }
      CHECK(keepouts["clk_tight"] == "2.000 hold_margin", "the clock inside the hold margin keeps 2 um (" +
                                                               keepouts["clk_tight"] + ")");
      CHECK(!keepouts.count("clk_budget") && !keepouts.count("clk_loose") && !keepouts.count("clk_root"),
            "the budgeted clock and the clocks with room take no keepout");
      double tight = nearestFill(graded, "clk_tight"), loose = nearestFill(graded, "clk_loose");
      CHECK(tight >= 2.0, "no fill within 2 um of the clock with little slack (nearest " + check::text(tight) + " um)");
      CHECK(loose < 2.0, "fill comes within 2 um of the clock with ample slack (" + check::text(loose) + " um)");
    }
  }

  // KEEPOUTS ONLY WIDEN
  check::writeText(folder + "/widen.txt", "other\n");
  Result second;
  runFill(folder + "/round2", def, "--widen " + folder + "/widen.txt", second);
  if (first.ran && second.ran) {
    for (std::string net : {"clk", "victim", "other"})
      CHECK(nearestFill(second, net) >= nearestFill(first, net) - 1e-9,
            net + ": fill comes no closer in round 2 (" + check::text(nearestFill(first, net)) + " then " +
                check::text(nearestFill(second, net)) + " um)");
    CHECK(nearestFill(second, "other") > nearestFill(first, "other"), "the widened net's keepout grows");
  }

  // REMOVED FILL REPLACED IN ITS WINDOW
  if (first.ran) {
    ChangeList planned = readChanges(folder + "/round1/fill.changes");
    ChangeList forbidden;
    forbidden.design = planned.design;
    forbidden.units = planned.units;
    for (const ChangeRecord& record : planned.records)
      if (record.kind == ChangeKind::Fill && record.layer == "Metal2") forbidden.records.push_back(record);
    CHECK(!forbidden.records.empty(), "round 1 planned Metal2 fill to take back");
    writeChanges(forbidden, folder + "/forbid.changes");
    Result third;
    runFill(folder + "/round3", def, "--forbid " + folder + "/forbid.changes", third);
    if (third.ran) {
      int metal2 = third.tech.layer("Metal2");
      bool reused = false;
      for (const ChangeRecord& record : forbidden.records)
        for (const Rect& shape : record.shapes)
          for (const FillShape& fill : third.design.fills) reused = reused || (fill.layer == metal2 && fill.rect == shape);
      CHECK(!reused, "no forbidden shape is placed again");
      for (const Window& window : third.windows)
        if (window.stage == "after" && window.layer == "Metal2" && window.min > 0) {
          Rect box{Coord(std::lround(window.xlo * 1000)), Coord(std::lround(window.ylo * 1000)),
                   Coord(std::lround(window.xhi * 1000)), Coord(std::lround(window.yhi * 1000))};
          double density = 100 * (window.base + fillArea(third, metal2, box)) / (box.area() / 1e6);
          CHECK(density >= window.min + 3 - 1e-6, window.rule + " is filled again to " + check::text(density) +
                                                      "% with the first fill forbidden");
        }
    }
  }
  return check::finish();
}
